# SCAN FLOP SWAP
# The kit's scan flops have more pins than their plain twins, so each flop
# is built anew under its own name with the same nets, and its scan enable
# pin joins enable_net. The scan data pins stay open until the chains are
# stitched.
proc swap_scan_flops {pairs enable_pin data_pin enable_net} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set count 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $pairs $plain]} continue
        set scan [$db findMaster [dict get $pairs $plain]]
        if {[$scan findMTerm $data_pin] eq "NULL" || [$scan findMTerm $enable_pin] eq "NULL"} {
            error "[$scan getName] has no pin $data_pin or $enable_pin"
        }

        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block $scan $name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm $enable_pin] connect $enable_net
        incr count
    }
    return $count
}

# SCAN STITCHING
# Flops are dealt to chains in horizontal bands of equal count, and each band
# is walked from west to east in columns, up one column and down the next.
# A chain never ends on a flop whose name matches avoid_last, which keeps the
# first stage of a synchronizer off the scan output.
proc scan_flops {scan_masters} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters} {
            lappend flops $inst
        }
    }
    return $flops
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc order_chain {flops core_width} {
    set ys {}
    foreach flop $flops {
        lassign [inst_center $flop] x y
        lappend ys $y
    }
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set columns [expr {max(1, round(sqrt([llength $flops] * double($core_width) / $height)))}]
    set column_width [expr {double($core_width) / $columns}]

    set keyed {}
    foreach flop $flops {
        lassign [inst_center $flop] x y
        set column [expr {int($x / $column_width)}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along [$flop getName] $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $entry 3]
    }
    return $ordered
}

proc port_net {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "scan port $port_name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $bterm connect $net
    }
    return $net
}

proc output_net {flop pin} {
    set iterm [$flop findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Moves an output port from its tied net onto net, and removes the tie cell
# that then drives nothing.
proc drive_port {port_name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL"} return
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        foreach driver $drivers {
            if {[regexp $::kit_tie_pattern [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $old
    }
}

# Moves the last flop that is no synchronizer first stage to the end of a
# chain, links its flops in order from start_net and drives out_port from
# the last one.
proc link_scan_chain {members start_net out_port data_pin out_pin avoid_last} {
    set last [expr {[llength $members] - 1}]
    while {$last >= 0 && [regexp -- $avoid_last [[lindex $members $last] getName]]} {
        incr last -1
    }
    if {$last < 0} {
        error "the chain to $out_port holds only synchronizer first stages"
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set previous $start_net
    foreach flop $members {
        [$flop findITerm $data_pin] connect $previous
        set previous [output_net $flop $out_pin]
    }
    drive_port $out_port $previous
    return [llength $members]
}

proc stitch_scan_chains {flops chain_count in_ports out_ports data_pin out_pin avoid_last} {
    set core [[ord::get_db_block] getCoreArea]
    set core_width [expr {[$core xMax] - [$core xMin]}]

    set keyed {}
    foreach flop $flops {
        lassign [inst_center $flop] x y
        lappend keyed [list $y [$flop getName] $flop]
    }
    set by_height {}
    foreach entry [lsort -real -index 0 [lsort -index 1 $keyed]] {
        lappend by_height [lindex $entry 2]
    }

    set total [llength $by_height]
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set members [order_chain [lrange $by_height $first $last] $core_width]
        lappend lengths [link_scan_chain $members [port_net [lindex $in_ports $chain]] \
            [lindex $out_ports $chain] $data_pin $out_pin $avoid_last]
    }
    return $lengths
}

# CHAINS THROUGH BLOCKS
# A chain of the top may pass through a hardened block, in at the block's
# scan_in[i] and out at its scan_out[i]. Such a pin is returned as a pair of
# the block instance and i.
proc block_scan_pin {iterm} {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        return ""
    }
    if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
        return ""
    }
    list $inst $index
}

# Clock that launches a block's scan_out[index], from the block's timing view.
proc block_scan_clock {inst index} {
    set pin [get_pins "[$inst getName]/scan_out\[$index\]"]
    set edges [get_timing_edges -to $pin]
    if {[llength $edges] == 0} {
        error "[$inst getName]/scan_out\[$index\] has no timing arc from a clock pin"
    }
    get_name [get_property [get_property [lindex $edges 0] from_pin] clocks]
}

# Lengths of the chains of a chain report, by chain.
proc read_chain_report {file} {
    set channel [open $file]
    gets $channel header
    if {[lrange [split $header \t] 0 1] ne {chain position}} {
        close $channel
        error "$file does not start with the columns chain and position"
    }
    set lengths {}
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] chain position
        set expected [expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}]
        if {$position != $expected} {
            close $channel
            error "$file: chain $chain has position $position where $expected was due"
        }
        dict set lengths $chain [expr {$expected + 1}]
    }
    close $channel
    return $lengths
}

# The next flop or block scan pin behind a net, followed through the
# buffers and inverter pairs that repair put on the chain's nets.
proc next_scan_flop {net data_pin} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $data_pin} {
                return $inst
            }
            set block_pin [block_scan_pin $iterm]
            if {$block_pin ne ""} {
                return $block_pin
            }
            set master [[$inst getMaster] getName]
            if {[regexp $::kit_buffer_pattern $master] || [regexp $::kit_inverter_pattern $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return ""
}

# The path of one chain from its scan input port: its flops in order, with
# a pair {block index} where it passes through a block.
proc trace_scan_path {in_port data_pin out_pin} {
    set net [[[ord::get_db_block] findBTerm $in_port] getNet]
    set path {}
    set seen {}
    while {[set next [next_scan_flop $net $data_pin]] ne ""} {
        lassign $next inst index
        set key [list [$inst getName] $index]
        if {[dict exists $seen $key]} {
            error "scan chain from $in_port loops at [$inst getName]"
        }
        dict set seen $key 1
        lappend path $next
        if {$index ne ""} {
            set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        } else {
            set net [[$inst findITerm $out_pin] getNet]
        }
    }
    return $path
}

# Writes one line per flop: chain, position, instance, x and y in microns.
# A chain through a block lists only the flops of this level.
proc write_scan_chains {file in_ports data_pin out_pin} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set channel [open $file w]
    puts $channel "chain\tposition\tinstance\tx_um\ty_um"
    set chain 0
    foreach port $in_ports {
        set position 0
        foreach element [trace_scan_path $port $data_pin $out_pin] {
            lassign $element flop index
            if {$index ne ""} continue
            lassign [inst_center $flop] x y
            puts $channel [format "%d\t%d\t%s\t%.2f\t%.2f" $chain $position [$flop getName] \
                [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
            incr position
        }
        incr chain
    }
    close $channel
}
