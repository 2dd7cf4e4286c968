# CHANGE LIST
# One change a line, # to the end of a line is a comment:
#   connect INSTANCE PIN NET            NET is a net, or INSTANCE/PIN for the
#                                       net on that pin (made if it has none)
#   disconnect INSTANCE PIN
#   move INSTANCE PIN NET               takes the pin off its net (a spare
#                                       input off its tie) and puts it on NET
#   insert_pair SPARE_A SPARE_B NET     two spare inverters in series between
#                                       the driver of NET and all its loads
# Names are written as in the RTL, without the escapes of the database.
# Every other command would change the base layers and is refused.
set metal_eco_commands {connect 3 disconnect 2 move 3 insert_pair 3}

# Setup slack in ns that a net must have, before the change, to take an
# inverter pair.
set pair_setup_floor 1.0

proc read_change_list {file} {
    global metal_eco_commands
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set changes {}
    set number 0
    foreach line $lines {
        incr number
        set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
        if {[llength $words] == 0} continue
        set command [lindex $words 0]
        if {![dict exists $metal_eco_commands $command]} {
            error "$file:$number: '$command' is refused, because a metal-only change only connects and disconnects pins of placed cells"
        }
        if {[llength $words] - 1 != [dict get $metal_eco_commands $command]} {
            error "$file:$number: $command takes [dict get $metal_eco_commands $command] names"
        }
        lappend changes [list $number {*}$words]
    }
    if {[llength $changes] == 0} {
        error "$file holds no change"
    }
    return $changes
}

# NAMES
# The database escapes the brackets of bus indices.
proc database_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_instance {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [database_name $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "no instance $name"
}

proc find_iterm {instance pin} {
    set iterm [[find_instance $instance] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$instance has no pin $pin"
    }
    return $iterm
}

# A net by its name, or by a pin written INSTANCE/PIN. With create, a pin
# on no net gets a new one, named after the pin.
proc find_net {name {create 0}} {
    set block [ord::get_db_block]
    foreach candidate [list $name [database_name $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    set slash [string last / $name]
    if {$slash < 0} {
        error "no net $name"
    }
    set iterm [find_iterm [string range $name 0 $slash-1] [string range $name $slash+1 end]]
    if {[$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
    }
    if {!$create} {
        error "$name is on no net"
    }
    set net [new_net "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    release_pin $iterm
    $iterm connect $net
    return $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    return $net
}

proc net_name {net} {
    expr {$net eq "NULL" ? "-" : [$net getName]}
}

proc manhattan {first second} {
    lassign [$first getLocation] x0 y0
    lassign [$second getLocation] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# SPARE INVERTERS
# A spare inverter is free while its input is held by a tie cell and its
# output is open.
proc free_spare_inverter {name} {
    set inst [find_instance $name]
    set master [[$inst getMaster] getName]
    if {![regexp $::kit_inverter_pattern $master]} {
        error "$name is a $master, not an inverter"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {[$output getNet] ne "NULL"} {
        error "spare $name is in use: its output is on [net_name [$output getNet]]"
    }
    set tie_net [$input getNet]
    set driver [expr {$tie_net eq "NULL" ? "NULL" : [$tie_net getFirstOutput]}]
    if {$driver eq "NULL" || ![regexp $::kit_tie_pattern [[[$driver getInst] getMaster] getName]]} {
        error "spare $name is in use: its input is on [net_name $tie_net]"
    }
    list $input $output
}

# The net's driver and its loads. The net must be an ordinary signal net
# inside the level.
proc pair_net {name} {
    set net [find_net $name]
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        error "[$net getName] is no signal net"
    }
    if {[llength [$net getBTerms]]} {
        error "[$net getName] reaches a port"
    }
    if {[$net isDoNotTouch]} {
        error "[$net getName] is dont_touch"
    }
    set driver [$net getFirstOutput]
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    if {$driver eq "NULL" || [llength $loads] == 0} {
        error "[$net getName] has no driver or no load"
    }
    list $net $driver $loads
}

# DONT_TOUCH
# The database refuses to rewire a dont_touch cell or net, which spare
# cells, their ties and the revision bits all are. A pin's cell and net
# lose the mark for the change and get it back when all are done.
set released {}

proc release_pin {iterm} {
    foreach object [list [$iterm getInst] [$iterm getNet]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend ::released $object
        }
    }
}

proc release_net {net} {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::released $net
    }
}

proc restore_dont_touch {} {
    foreach object $::released {
        $object setDoNotTouch 1
    }
    set ::released {}
}

# APPLYING THE CHANGES
# Returns a line for each change, for the report.
proc apply_changes {changes} {
    set done {}
    foreach change $changes {
        set arguments [lassign $change number command]
        if {[catch {apply_change $command $arguments} message]} {
            restore_dont_touch
            error "line $number: $message"
        }
        lappend done $message
    }
    restore_dont_touch
    return $done
}

proc apply_change {command arguments} {
    switch $command {
        disconnect {
            lassign $arguments instance pin
            set iterm [find_iterm $instance $pin]
            set old [$iterm getNet]
            if {$old eq "NULL"} {
                error "$instance/$pin is on no net"
            }
            release_pin $iterm
            $iterm disconnect
            return "$instance/$pin taken off [$old getName]"
        }
        connect {
            lassign $arguments instance pin target
            set iterm [find_iterm $instance $pin]
            if {[$iterm getNet] ne "NULL"} {
                error "$instance/$pin is on [net_name [$iterm getNet]], disconnect it first"
            }
            set net [find_net $target 1]
            release_pin $iterm
            release_net $net
            $iterm connect $net
            return "$instance/$pin put on [$net getName]"
        }
        move {
            lassign $arguments instance pin target
            set iterm [find_iterm $instance $pin]
            set old [$iterm getNet]
            if {$old eq "NULL"} {
                error "$instance/$pin is on no net, connect it instead"
            }
            set net [find_net $target 1]
            if {$net eq $old} {
                error "$instance/$pin is on [$net getName] already"
            }
            release_pin $iterm
            release_net $net
            $iterm disconnect
            $iterm connect $net
            return "$instance/$pin moved from [$old getName] to [$net getName]"
        }
        insert_pair {
            lassign $arguments first second target
            lassign [free_spare_inverter $first] first_input first_output
            lassign [free_spare_inverter $second] second_input second_output
            lassign [pair_net $target] net driver loads
            foreach iterm [concat $first_input $first_output $second_input $second_output $loads] {
                release_pin $iterm
            }

            # The driver keeps its net, which now ends at the first
            # inverter. The second drives the former loads.
            $first_input disconnect
            $second_input disconnect
            $first_input connect $net
            set middle [new_net ${first}_out_net]
            $first_output connect $middle
            $second_input connect $middle
            set output [new_net ${second}_out_net]
            $second_output connect $output
            foreach load $loads {
                $load disconnect
                $load connect $output
            }
            set count [llength $loads]
            set distance [microns [manhattan [$driver getInst] [$first_input getInst]]]
            return [format "%s and %s in series on %s from %s (%.1f um away) to %d %s, now on %s" $first $second \
                [$net getName] [pin_name $driver] $distance $count [expr {$count == 1 ? "load" : "loads"}] [$output getName]]
        }
    }
}

# GUARDS
# A metal-only change leaves every cell where and what it was, fill
# included. Returns the signal nets whose pins changed.
proc metal_only_nets {before after} {
    set changes [layout_changes $before $after]
    foreach kind {added removed resized moved} {
        set entries [dict get $changes $kind]
        if {[llength $entries]} {
            error "cells $kind, which a metal-only change must not do: [lrange $entries 0 4]"
        }
    }
    dict get $changes nets
}

# Touched nets lose their whole wire, so that the router takes them anew.
proc remove_wires {nets} {
    set block [ord::get_db_block]
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# LAYERS
# Wire length in microns by routing layer and via count by cut layer of a
# net, as a dict of layer name and amount.
proc net_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via ne "NULL" ? [[$via getBottomLayer] getUpperLayer] : "NULL"}]
            set name [expr {$layer ne "NULL" ? [$layer getName] : "via"}]
            dict incr layers $name
        } else {
            set length [microns [expr {max([$shape getDX], [$shape getDY])}]]
            set name [[$shape getTechLayer] getName]
            if {![dict exists $layers $name]} {
                dict set layers $name 0.0
            }
            dict set layers $name [expr {[dict get $layers $name] + $length}]
        }
    }
    return $layers
}

# Layers of each named net as it is routed now, keyed by name.
proc nets_layers {names} {
    set block [ord::get_db_block]
    set layers {}
    foreach name $names {
        set net [$block findNet $name]
        dict set layers $name [expr {$net eq "NULL" ? {} : [net_layers $net]}]
    }
    return $layers
}

proc format_layers {layers} {
    set parts {}
    foreach layer [lsort [dict keys $layers]] {
        set amount [dict get $layers $layer]
        if {[string is integer -strict $amount]} {
            lappend parts "$layer $amount"
        } else {
            lappend parts [format "%s %.1f um" $layer $amount]
        }
    }
    expr {[llength $parts] ? [join $parts {, }] : "no wire"}
}

# TIMING
proc corner_slacks {corners} {
    set slacks {}
    foreach corner $corners {
        dict set slacks $corner [list [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    return $slacks
}

# Worst setup and hold slack at a net's driver pin, over every corner.
proc net_slack {net} {
    set driver [$net getFirstOutput]
    set pin [get_pins [pin_name $driver]]
    list [get_property $pin slack_max] [get_property $pin slack_min]
}

# Every inverter pair of the list goes on a net with setup to spare, since
# the pair adds its delay to every path through the net. Returns the slack
# of each such net, keyed by the second inverter.
proc check_pair_slack {changes floor} {
    set slacks {}
    foreach change $changes {
        set arguments [lassign $change number command]
        if {$command ne "insert_pair"} continue
        lassign $arguments first second target
        if {[catch {pair_net $target} result]} {
            error "line $number: $result"
        }
        set net [lindex $result 0]
        lassign [net_slack $net] setup hold
        if {$setup < $floor} {
            error "line $number: [$net getName] has [format %.3f $setup] ns of setup slack, under $floor ns"
        }
        dict set slacks $second [list [$net getName] $setup $hold]
    }
    return $slacks
}

# The slack of each pair's net before, and at the second inverter's output
# after, as {net setup_before hold_before setup_after hold_after}.
proc pair_slacks_after {before} {
    set slacks {}
    dict for {second entry} $before {
        set output [[find_iterm $second Y] getNet]
        lappend slacks [concat $entry [net_slack $output]]
    }
    return $slacks
}

# REPORT
proc write_metal_eco_report {file script start_dir change_file done slacks_before slacks_after limits_before \
                             limits_after pair_slacks layers_before moved violations antennas seconds} {
    set channel [open $file w]
    puts $channel "Metal-only change of $::design, written by $script"
    puts $channel "start: $start_dir/6_final.odb"
    puts $channel ""
    puts $channel "changes of $change_file: [llength $done]"
    foreach line $done {
        puts $channel "  $line"
    }
    puts $channel ""
    puts $channel "Worst slack in ns, the start on its own parasitics and the result on a new"
    puts $channel "extraction, with the flow's constraints."
    puts $channel ""
    puts $channel [format "%-7s %19s %19s" "" start result]
    puts $channel [format "%-7s %9s %9s %9s %9s" corner setup hold setup hold]
    dict for {corner before} $slacks_before {
        lassign $before setup_before hold_before
        lassign [dict get $slacks_after $corner] setup_after hold_after
        puts $channel [format "%-7s %9s %9s %9s %9s" $corner [format_slack $setup_before] [format_slack $hold_before] \
            [format_slack $setup_after] [format_slack $hold_after]]
    }
    if {[llength $pair_slacks]} {
        puts $channel ""
        puts $channel "Inverter pairs: slack in ns at the net's driver before, and at the second"
        puts $channel "inverter's output after."
        puts $channel ""
        puts $channel [format "%-32s %19s %19s" "" before after]
        puts $channel [format "%-32s %9s %9s %9s %9s" net setup hold setup hold]
        foreach entry $pair_slacks {
            puts $channel [format "%-32s %9s %9s %9s %9s" [lindex $entry 0] \
                {*}[lmap value [lrange $entry 1 end] { format_slack $value }]]
        }
    }
    puts $channel ""
    puts $channel "slew, capacitance and fanout violations: [join $limits_before { }] at the start,\
        [join $limits_after { }] after"
    puts $channel ""
    puts $channel "cells added, removed, resized or moved: 0"
    puts $channel ""
    set touched [dict keys $layers_before]
    set layers_after [nets_layers $touched]
    set moved_layers [nets_layers $moved]
    puts $channel "nets routed again: [llength $touched]"
    foreach name $touched {
        puts $channel "  $name"
        puts $channel "    before: [format_layers [dict get $layers_before $name]]"
        puts $channel "    after:  [format_layers [dict get $layers_after $name]]"
    }

    # The paths that the change made or rerouted run through these nets.
    puts $channel ""
    puts $channel "Worst slack in ns of the paths through each touched net's driver, after"
    puts $channel "the change, over both corners (- for a net without a driver or a timed path)."
    puts $channel ""
    puts $channel [format "  %-48s %9s %9s" net setup hold]
    set block [ord::get_db_block]
    foreach name $touched {
        set net [$block findNet $name]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL"} {
            puts $channel [format "  %-48s %9s %9s" $name - -]
            continue
        }
        set slacks [lmap value [net_slack $net] {
            expr {[string is double -strict $value] ? [format_slack $value] : "-"}
        }]
        puts $channel [format "  %-48s %9s %9s" $name {*}$slacks]
    }
    puts $channel ""
    puts $channel "nets whose wires the router moved to make way, as routed after: [llength $moved]"
    foreach name $moved {
        puts $channel [format "  %-40s %s" $name [format_layers [dict get $moved_layers $name]]]
    }

    # Every layer on which a wire or via of these nets lies, before or
    # after, is a layer that the change may redraw.
    set changed {}
    foreach layers [concat [dict values $layers_before] [dict values $layers_after] [dict values $moved_layers]] {
        foreach layer [dict keys $layers] {
            dict set changed $layer 1
        }
    }
    puts $channel ""
    puts $channel "layers of these wires: [join [lsort [dict keys $changed]] {, }]"
    puts $channel ""
    puts $channel "router violations: $violations"
    puts $channel "antenna violations: $antennas"
    puts $channel "run time: $seconds s"
    close $channel
}
