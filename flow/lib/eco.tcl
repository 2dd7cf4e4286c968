# MODES AND SCENES
# Repair works on the flow's own constraints, the functional SDC with the
# test pins free (read_constraints), which hold the paths of every mode. The
# sign-off modes stand beside it in scenes of their own, for the figures.
set eco_modes {func shift capture}

proc eco_scene {mode corner} {
    expr {$mode eq "flow" ? $corner : "${mode}_$corner"}
}

# libraries is a dict of corner and the Liberty files already read for it.
proc define_eco_modes {libraries} {
    set_mode flow
    foreach mode $::eco_modes {
        set_mode $mode
        dict for {corner files} $libraries {
            define_scene [eco_scene $mode $corner] -mode $mode -liberty $files
        }
    }
    set_mode flow
}

# EXTRACTED TIMING
# The finish stage's extraction serves every scene. The constraints are read
# after it, so that each port budget takes its reference register from the
# extracted clock tree, as sign-off does.
proc read_eco_timing {dir corners} {
    global design eco_modes
    file mkdir $dir
    extract_corners $dir $corners
    foreach mode $eco_modes {
        foreach corner $corners {
            read_spef -corner [eco_scene $mode $corner] $dir/${design}_$corner.spef
        }
    }

    set ::clock_tree_built 1
    set_mode flow
    read_constraints
    foreach mode $eco_modes {
        read_sdc -mode $mode constraints/$design.$mode.sdc
    }
    set_mode flow
}

# FIGURES
# Worst setup and hold of each mode and corner, keyed by {mode corner}.
proc eco_slacks {corners} {
    set slacks {}
    foreach mode [concat flow $::eco_modes] {
        foreach corner $corners {
            set scene [eco_scene $mode $corner]
            dict set slacks [list $mode $corner] \
                [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
        }
    }
    return $slacks
}

# Slew, capacitance and fanout violations.
proc eco_limits {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]
}

# Worst slack over every mode and corner, max for setup and min for hold.
proc eco_worst {corners side} {
    set worst 1e30
    foreach mode [concat flow $::eco_modes] {
        foreach corner $corners {
            set worst [expr {min($worst, [worst_slack -$side -scene [eco_scene $mode $corner]])}]
        }
    }
    return $worst
}

# What sign-off would fail, from the figures above: setup, hold, limits or
# none of them. A level may give floors of setup and hold slack above zero
# that count as misses too.
proc eco_misses {slacks limits {floors {0 0}}} {
    set misses {}
    foreach kind {setup hold} index {0 1} {
        foreach slack [dict values $slacks] {
            if {[lindex $slack $index] < [lindex $floors $index] && $kind ni $misses} {
                lappend misses $kind
            }
        }
    }
    if {[tcl::mathop::+ {*}$limits] > 0} {
        lappend misses limits
    }
    return $misses
}

# LAYOUT SNAPSHOTS
# Master, place and orientation of every instance, the pins of every signal
# net, and the wire of each net as its list of opcodes and data.
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set signature {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend signature [$wire getOpcode $index] [$wire getData $index]
    }
    return $signature
}

proc layout_snapshot {} {
    set cells {}
    set nets {}
    set wires {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
        dict set nets [$net getName] [lsort $pins]
        dict set wires [$net getName] [wire_signature $net]
    }
    dict create cells $cells nets $nets wires $wires
}

# Cells added, removed, resized and moved between two snapshots, and the
# signal nets that must be routed again: new nets, nets whose pins changed
# and nets on a changed cell.
proc layout_changes {before after} {
    set changes [dict create added {} removed {} resized {} moved {} nets {}]
    set old_cells [dict get $before cells]
    set changed {}
    dict for {name cell} [dict get $after cells] {
        set master [lindex $cell 0]
        if {![dict exists $old_cells $name]} {
            dict lappend changes added [list $name $master]
        } elseif {[lindex [dict get $old_cells $name] 0] ne $master} {
            dict lappend changes resized [list $name [lindex [dict get $old_cells $name] 0] $master]
        } elseif {[dict get $old_cells $name] ne $cell} {
            dict lappend changes moved [list $name $master]
        } else {
            continue
        }
        lappend changed $name
    }
    dict for {name cell} $old_cells {
        if {![dict exists [dict get $after cells] $name]} {
            dict lappend changes removed [list $name [lindex $cell 0]]
        }
    }

    set old_nets [dict get $before nets]
    set nets {}
    dict for {name pins} [dict get $after nets] {
        if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins} {
            dict set nets $name 1
        }
    }
    set block [ord::get_db_block]
    foreach name $changed {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] 1
            }
        }
    }
    dict set changes nets [lsort [dict keys $nets]]
    return $changes
}

# Signal nets whose wire differs between two snapshots. The router may move
# a neighbour's wire to make way, but never one of the held nets.
proc moved_wires {before after held} {
    set old_wires [dict get $before wires]
    set moved {}
    dict for {name wire} [dict get $after wires] {
        if {![dict exists $old_wires $name] || [dict get $old_wires $name] eq $wire} continue
        if {$name in $held} {
            error "the router moved the wire of $name, which must stay as routed"
        }
        lappend moved $name
    }
    return $moved
}

# LEGAL PLACEMENT OF THE CHANGES
# Every cell that repair left alone is LOCKED while the legalizer runs, so
# that only the cells that repair added, resized or moved take a site, and
# gets its status back afterwards.
proc place_changed_cells {before} {
    set changes [layout_changes $before [layout_snapshot]]
    set free {}
    foreach kind {added resized moved} {
        foreach entry [dict get $changes $kind] {
            dict set free [lindex $entry 0] 1
        }
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $free [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# ROUTING OF THE CHANGES
# The changed nets lose their wires, the incremental session opened before
# the edits gives them new guides, and the router then routes only what has
# no wire. Nets under dont_touch are never rerouted.
proc route_changed_nets {nets drc_report check_report top_layer} {
    set block [ord::get_db_block]
    foreach name $nets {
        if {[[$block findNet $name] isDoNotTouch]} {
            error "repair touched $name, which is dont_touch"
        }
    }
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer $top_layer

    file delete -force $check_report
    detailed_route -check_only -output_drc $check_report
    set violations [count_markers $check_report]
    puts "detailed route: $violations violations"
    return $violations
}

# REPORT
proc list_misses {misses} {
    expr {[llength $misses] ? [join $misses {, }] : "none"}
}

proc format_slack {value} {
    if {abs($value) > 1e6} {
        return "-"
    }
    format %.3f $value
}

proc write_eco_report {file script corners slacks_before slacks_after limits_before limits_after changes rerouted moved seconds} {
    set channel [open $file w]
    puts $channel "ECO of $::design on 5_2_detailed_route, written by $script"
    puts $channel ""
    puts $channel "misses before: [list_misses [eco_misses $slacks_before $limits_before]]"
    puts $channel "misses after:  [list_misses [eco_misses $slacks_after $limits_after]]"
    puts $channel ""
    puts $channel "Worst slack in ns on the extracted layout. Mode flow is the functional SDC"
    puts $channel "with the test pins free, on which repair works."
    puts $channel ""
    puts $channel [format "%-14s %19s %19s" "" before after]
    puts $channel [format "%-6s %-7s %9s %9s %9s %9s" mode corner setup hold setup hold]
    foreach mode [concat flow $::eco_modes] {
        foreach corner $corners {
            lassign [dict get $slacks_before [list $mode $corner]] setup_before hold_before
            lassign [dict get $slacks_after [list $mode $corner]] setup_after hold_after
            puts $channel [format "%-6s %-7s %9s %9s %9s %9s" $mode $corner \
                [format_slack $setup_before] [format_slack $hold_before] \
                [format_slack $setup_after] [format_slack $hold_after]]
        }
    }
    puts $channel ""
    foreach kind {slew capacitance fanout} before $limits_before after $limits_after {
        puts $channel [format "%-12s violations %5d before, %5d after" $kind $before $after]
    }

    foreach {kind title} {added "cells added" resized "cells resized" moved "cells moved" removed "cells removed"} {
        set entries [dict get $changes $kind]
        puts $channel ""
        puts $channel "$title: [llength $entries]"
        foreach entry $entries {
            puts $channel "  [join $entry {  }]"
        }
    }
    puts $channel ""
    puts $channel "nets rerouted: [llength $rerouted]"
    foreach name $rerouted {
        puts $channel "  $name"
    }
    puts $channel ""
    puts $channel "nets whose wires the router moved to make way: [llength $moved]"
    foreach name $moved {
        puts $channel "  $name"
    }
    puts $channel ""
    puts $channel "run time: $seconds s"
    close $channel
}
