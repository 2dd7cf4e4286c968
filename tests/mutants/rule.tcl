# SETTINGS FROM MAKE
set top    $::env(RULE_TOP)
set boxes  $::env(RULE_BOXES)
set models $::env(RULE_BOX_MODELS)
set keep   $::env(RULE_KEEP)
set probes $::env(RULE_PROBES)
set cells  $::env(RULE_CELLS)

# DESIGN, FLAT
set options [list -D FUNCTIONAL --top $top]
foreach box $boxes {
    lappend options --blackboxed-module $box
}
yosys read_slang {*}$options {*}$cells {*}$models {*}$::env(RULE_FILES)
yosys hierarchy -check -top $top
yosys proc
yosys flatten
yosys memory -nomap
yosys memory_map
yosys opt_clean
foreach box $boxes {
    yosys expose -evert t:$box
}

# CUT REGISTERS
# Every register outside RULE_KEEP is cut out: its output becomes a free
# input that may take any value in any step. The rule then holds for every
# value that the rest of the design could give these registers.
yosys opt_dff
yosys dffunmap
set nets {}
foreach pattern $keep {
    lappend nets w:$pattern
    if {[llength $nets] > 1} {
        lappend nets %u
    }
}
yosys select -set kept {*}$nets %ci1 t:\$adff t:\$dff %u %i
yosys expose -evert-dff t:\$adff t:\$dff %u @kept %d
yosys opt_clean

# PROBES
# Nets that the environment watches become outputs under their own names.
# They are the only outputs left, so the rest of the design drops away.
set nets {}
foreach probe $probes {
    yosys select -assert-count 1 w:$probe
    yosys expose w:$probe
    lappend nets w:$probe
    if {[llength $nets] > 1} {
        lappend nets %u
    }
}
yosys select -set probes {*}$nets
yosys delete -port o:* @probes %d
yosys opt_clean
yosys hierarchy -top $top -purge_lib

# Every register starts from zero, as in the mutant proofs.
yosys setundef -zero -init
yosys stat
yosys write_rtlil $::env(RULE_OUT)
