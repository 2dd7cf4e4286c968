# SETTINGS FROM MAKE
set top    $::env(MITER_TOP)
set work   [file dirname $::env(MITER_OUT)]
set boxes  [expr {[info exists ::env(MITER_BOXES)] ? $::env(MITER_BOXES) : {}}]
set models [expr {[info exists ::env(MITER_BOX_MODELS)] ? $::env(MITER_BOX_MODELS) : {}}]
set keep   [expr {[info exists ::env(MITER_KEEP)] ? $::env(MITER_KEEP) : {}}]
set cells  [expr {[info exists ::env(MITER_CELLS)] ? $::env(MITER_CELLS) : {}}]   ;# models of kit cells

# ONE SIDE, FLAT
# A black box is cut out at its pins: its inputs become outputs, which the
# miter compares, and its outputs become inputs, which both sides share.
proc read_side {name files} {
    global top work boxes models keep cells
    set options [list -D FUNCTIONAL --top $top]
    foreach box $boxes {
        lappend options --blackboxed-module $box
    }
    yosys design -reset
    yosys read_slang {*}$options {*}$cells {*}$models {*}$files
    yosys hierarchy -check -top $top
    yosys proc
    yosys flatten
    yosys memory -nomap
    yosys memory_map
    yosys opt_clean
    foreach box $boxes {
        yosys expose -evert t:$box
    }
    # Registers outside MITER_KEEP are cut out the same way, so both sides
    # share their state and the miter compares what each would load. If the
    # miter holds, such a register takes the same inputs in both designs in
    # every clock, and the two designs never part.
    if {[llength $keep] > 0} {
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
    }
    yosys hierarchy -top $top -purge_lib
    yosys rename $top $name
    yosys write_rtlil [file join $work $name.il]
}

read_side golden $::env(MITER_GOLDEN)
read_side mutant $::env(MITER_MUTANT)

# The two sides meet by port name, so every shared or compared net must keep
# the name of its RTL signal on both sides. A name that synthesis made up
# could stand for another net on the other side.
foreach side {golden mutant} {
    set channel [open [file join $work $side.il]]
    set text [read $channel]
    close $channel
    set found [regexp -all -inline -line {^  wire .*(?:input|output) \d+ (\S+)$} $text]
    dict set port_names $side [lsort [lmap {line name} $found {set name}]]
}
foreach name [dict get $port_names golden] {
    if {[string match {*$*} $name]} {
        error "miter: port $name has a name that synthesis made up"
    }
}
if {[dict get $port_names golden] ne [dict get $port_names mutant]} {
    error "miter: the two sides have different ports"
}

# MITER
# Its output trigger is high in any clock in which the two designs differ.
# Both designs start from zeros, as the sign-off's own prover assumes.
yosys design -reset
yosys read_rtlil [file join $work golden.il]
yosys read_rtlil [file join $work mutant.il]
yosys miter -equiv -flatten golden mutant miter
yosys hierarchy -top miter
yosys setundef -zero -init
yosys opt_clean
yosys write_rtlil $::env(MITER_OUT)
