lassign $argv name rtl_dir out_dir
if {$out_dir eq ""} {
    puts stderr "usage: make_mutant.tcl NAME RTL_DIR OUT_DIR"
    exit 1
}

# MUTANTS
# Each is one file and pairs of old and new text, as the sign-off draws the
# mutant. Every old text must occur exactly once.
set mutants {
    burst_sync_reset {
        tg_burst_sync.sv
        "      sync_pulse <= 1'b0;\n      centre_pulse <= 1'b0;\n"
        "      sync_pulse <= 1'b0;\n"
        "      sync_pulse <= sync_level && !sync_seen;\n      centre_pulse <= sync_pulse;\n"
        "      sync_pulse <= sync_level && !sync_seen;\n"
        "  assign pending = sync_pulse || centre_pulse;\n"
        "  always_ff @(posedge tclk) begin\n    centre_pulse <= sync_pulse;\n  end\n\n  assign pending = sync_pulse || centre_pulse;\n"
    }
    pop_due_link_reset {
        tg_group_control.sv
        "      pop_due <= start_soon && !prefetch_empty && !link_reset;\n"
        "      pop_due <= start_soon && !prefetch_empty;\n"
    }
    late_base_enable {
        tg_launch_pipeline.sv
        "    if (stage_valid[4]) begin\n      late_base <= middle_base;\n"
        "    if (!stage_valid[4]) begin\n      late_base <= middle_base;\n    end\n    if (stage_valid[4]) begin\n"
    }
}

if {![dict exists $mutants $name]} {
    puts stderr "make_mutant: no mutant $name"
    exit 1
}
set edits [lassign [dict get $mutants $name] file]

file delete -force $out_dir
file mkdir $out_dir
foreach source [glob [file join $rtl_dir *.sv]] {
    file copy $source $out_dir
}

set path [file join $out_dir $file]
set channel [open $path]
set text [read $channel]
close $channel

proc occurrences {text part} {
    set count 0
    set start 0
    while {[set at [string first $part $text $start]] >= 0} {
        incr count
        set start [expr {$at + [string length $part]}]
    }
    return $count
}

foreach {old new} $edits {
    set count [occurrences $text $old]
    if {$count != 1} {
        puts stderr "make_mutant: $file holds the text $count times:\n$old"
        exit 1
    }
    set text [string map [list $old $new] $text]
}

set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "make_mutant: $name applied to $path"
