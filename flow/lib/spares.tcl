# SPARE CELLS
# Clusters of spare cells for metal-only changes. Tie cells of the cluster
# hold its inputs low, each at most spare_tie_loads of them (the kit's
# fanout limit), the outputs are open, and no spare cell stands in a scan
# chain, since chains are stitched before it is made. The cells, the ties
# and their nets are dont_touch, so no repair sizes, buffers or removes
# them. A change that takes a spare input off its tie destroys and
# reroutes the tie net's wires with the other touched nets, so the other
# inputs on it stay tied. A spare diode in each cluster can take an antenna
# fault of such a change.
#
# The spare flops stay free of dont_touch, which would stop the tree
# builder. Their clock pin waits on a tie net until the tree is built, so
# that no tree takes them, and then joins the nearest leaf net of the tree
# with room under the fanout limit: a flop used by a change comes clocked,
# and no register stands unclocked. Each level's setup may give its own
# spare_cluster.
if {![info exists spare_cluster]} {
    set spare_cluster {
    inv_0  sg13g2_inv_2
    inv_1  sg13g2_inv_2
    nand   sg13g2_nand2_1
    nor    sg13g2_nor2_1
    aoi    sg13g2_a21oi_1
    oai    sg13g2_o21ai_1
    mux    sg13g2_mux2_1
    xor    sg13g2_xor2_1
    flop   sg13g2_dfrbpq_1
    }
}
set spare_diode     sg13g2_antennanp

# An added register stage is the rarest fix, so every second cluster holds
# a flop. Two inverters make a buffer.
proc spare_kinds {cluster} {
    set kinds {}
    foreach {kind master} $::spare_cluster {
        if {$kind eq "flop" && $cluster % 2} continue
        lappend kinds $kind $master
    }
    return $kinds
}
set spare_tie       sg13g2_tielo
set spare_tie_pin   L_LO
set spare_tie_loads 8

# Logic cells of the level: placed standard cells with signal pins, but
# for buffers, tie cells, diodes and the ports' own buffers, which a change
# of function would not start from.
proc logic_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} continue
        if {[$master getType] ne "CORE"} continue
        if {[regexp $::kit_tie_pattern [$master getName]] || [regexp $::kit_buffer_pattern [$master getName]]
            || [$master getName] eq $::spare_diode} continue
        set port_buffer 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} {
                set port_buffer 1
            }
        }
        if {$port_buffer} continue
        lappend cells $inst
    }
    return $cells
}

# Places clusters so that every logic cell has one within radius microns,
# and returns the number of clusters.
proc insert_spares {radius report} {
    global spare_cluster spare_tie spare_tie_pin spare_tie_loads spare_diode
    set db [ord::get_db]
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]

    set logic [logic_cells $block]
    set text {}
    foreach inst $logic {
        set box [$inst getBBox]
        append text [format "%.3f %.3f\n" [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
    }
    set sites [exec python3 flow/lib/spare_sites.py $radius << $text]

    set cluster 0
    set spares {}
    set tie_nets {}
    foreach {x y} $sites {
        set offset 0.0
        set ties 0
        set loads $spare_tie_loads
        foreach {kind master} [spare_kinds $cluster] {
            set cell [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_$kind]
            set inputs {}
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            if {$loads + [llength $inputs] > $spare_tie_loads} {
                set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${cluster}_tie_$ties]
                set net [odb::dbNet_create $block spare_${cluster}_tie_${ties}_net]
                [$tie findITerm $spare_tie_pin] connect $net
                $tie setLocation [expr {round(($x + $offset) * $unit)}] [expr {round($y * $unit)}]
                $tie setPlacementStatus PLACED
                $tie setDoNotTouch 1
                lappend tie_nets $net
                set offset [expr {$offset + double([[$tie getMaster] getWidth]) / $unit}]
                lappend spares $tie
                incr ties
                set loads 0
            }
            foreach iterm $inputs {
                $iterm connect $net
            }
            incr loads [llength $inputs]
            $cell setLocation [expr {round(($x + $offset) * $unit)}] [expr {round($y * $unit)}]
            $cell setPlacementStatus PLACED
            set offset [expr {$offset + double([[$cell getMaster] getWidth]) / $unit}]
            if {$kind ne "flop"} {
                $cell setDoNotTouch 1
            }
            lappend spares $cell
        }
        set diode [odb::dbInst_create $block [$db findMaster $spare_diode] spare_${cluster}_diode]
        $diode setLocation [expr {round(($x + $offset) * $unit)}] [expr {round($y * $unit)}]
        $diode setPlacementStatus PLACED
        $diode setDoNotTouch 1
        lappend spares $diode
        incr cluster
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    global_connect
    detailed_placement
    check_placement -verbose

    # Every logic cell must keep a cluster within the radius once placed.
    set centres {}
    for {set index 0} {$index < $cluster} {incr index} {
        set box [[$block findInst spare_${index}_inv_0] getBBox]
        lappend centres [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]]
    }
    set farthest 0.0
    foreach inst $logic {
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
        set near 1e9
        foreach centre $centres {
            set near [expr {min($near, hypot($cx - [lindex $centre 0], $cy - [lindex $centre 1]))}]
        }
        set farthest [expr {max($farthest, $near)}]
    }

    set area 0.0
    foreach inst $spares {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    }
    set level_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set level_area [expr {$level_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    }
    set out [open $report w]
    puts $out "clusters $cluster"
    set tie_count [llength [lsearch -all -glob [lmap inst $spares { $inst getName }] spare_*_tie_*]]
    puts $out "spare_cells [expr {[llength $spares] - $tie_count - $cluster}]"
    puts $out "tie_cells $tie_count"
    puts $out "diodes $cluster"
    puts $out [format "spare_area_um2 %.1f" $area]
    puts $out [format "spare_share_pct %.2f" [expr {100 * $area / $level_area}]]
    puts $out [format "farthest_logic_cell_um %.1f" $farthest]
    set index 0
    foreach centre $centres {
        puts $out [format "cluster %d %.1f %.1f" $index {*}$centre]
        incr index
    }
    close $out
    # Legalizing moves a cluster by a few microns at most.
    if {$farthest > $radius + 10.0} {
        error [format "a logic cell is %.1f um from the nearest spare cluster, over %.0f" $farthest [expr {$radius + 10.0}]]
    }
    return $cluster
}

# Moves each spare flop's clock pin from its tie to the nearest leaf net of
# the built tree, a net that a tree cell drives to register clock pins, with
# fewer than spare_tie_loads loads. Returns the number of flops.
proc clock_spare_flops {} {
    global spare_tie_loads
    set block [ord::get_db_block]
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp $::kit_buffer_pattern $master] && ![regexp $::kit_inverter_pattern $master]} continue
        set loads [llength [$net getITerms]]
        if {$loads - 1 >= $spare_tie_loads} continue
        set registers 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
                incr registers
            }
        }
        if {$registers == 0} continue
        set box [[$driver getInst] getBBox]
        lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net $loads]
    }
    set count 0
    foreach inst [$block getInsts] {
        if {![string match spare_*_flop [$inst getName]]} continue
        set clock [$inst findITerm CLK]
        set x [[$inst getBBox] xMin]
        set y [[$inst getBBox] yMin]
        set best {}
        set index 0
        foreach leaf $leaves {
            lassign $leaf lx ly net loads
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$loads - 1 < $spare_tie_loads && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance $index]
            }
            incr index
        }
        if {$best eq ""} {
            error "no leaf net of the tree has room for [$inst getName]"
        }
        set index [lindex $best 1]
        set net [lindex $leaves $index 2]
        set tie_net [$clock getNet]
        $tie_net setDoNotTouch 0
        $clock disconnect
        $tie_net setDoNotTouch 1
        $clock connect $net
        lset leaves $index 3 [expr {[lindex $leaves $index 3] + 1}]
        incr count
    }
    return $count
}

# Counts the spare cells, their ties and diodes in the database against the
# spare stage's report, and stops when one is missing, has been resized, has
# lost a tie or dont_touch, or, for a flop, has its clock off the tree.
proc check_spares {report} {
    global spare_cluster spare_tie spare_diode
    set clusters ""
    set in [open $report]
    foreach line [split [read $in] \n] {
        if {[lindex $line 0] eq "clusters"} {
            set clusters [lindex $line 1]
        }
    }
    close $in
    if {![string is integer -strict $clusters] || $clusters < 1} {
        error "no count of spare clusters in $report"
    }
    set block [ord::get_db_block]
    set found 0
    for {set index 0} {$index < $clusters} {incr index} {
        set diode [$block findInst spare_${index}_diode]
        if {$diode eq "NULL" || [[$diode getMaster] getName] ne $spare_diode || ![$diode isDoNotTouch]} {
            error "the spare diode of cluster $index is missing, changed or not dont_touch"
        }
        foreach {kind master} [spare_kinds $index] {
            set name spare_${index}_$kind
            set cell [$block findInst $name]
            if {$cell eq "NULL"} {
                error "spare cell $name is missing"
            }
            if {[[$cell getMaster] getName] ne $master} {
                error "spare cell $name changed master"
            }
            if {$kind ne "flop" && ![$cell isDoNotTouch]} {
                error "spare cell $name is not dont_touch"
            }
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
                if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
                    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
                        error "spare flop $name has its clock off the tree"
                    }
                    continue
                }
                if {$driver eq "NULL" || ![string match spare_${index}_tie_* [[$driver getInst] getName]]
                    || [[[$driver getInst] getMaster] getName] ne $spare_tie || ![$net isDoNotTouch]} {
                    error "spare cell $name has an input off its cluster's tie cells"
                }
            }
            incr found
        }
    }
    return $found
}

# Checks the eight metal revision bits of the top: each buffer with its
# input on one of its own two tie cells and its output read, and the ties
# beside it. Returns the metal revision that the wiring gives.
proc check_revision_bits {} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set value 0
    for {set bit 0} {$bit < 8} {incr bit} {
        set prefix "u_revision.g_metal\\\[$bit\\\].u_metal_bit."
        set buffer [$block findInst ${prefix}u_bit]
        set high [$block findInst ${prefix}u_high]
        set low [$block findInst ${prefix}u_low]
        if {$buffer eq "NULL" || $high eq "NULL" || $low eq "NULL"} {
            error "metal revision bit $bit has lost a cell"
        }
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm X] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] < 2} {
            error "metal revision bit $bit is read by nothing"
        }
        if {$input ne "NULL" && $input eq [[$high findITerm L_HI] getNet]} {
            set value [expr {$value | (1 << $bit)}]
        } elseif {$input eq "NULL" || $input ne [[$low findITerm L_LO] getNet]} {
            error "metal revision bit $bit is on neither of its tie cells"
        }
        foreach tie [list $high $low] {
            set dx [expr {abs([[$tie getBBox] xMin] - [[$buffer getBBox] xMin]) / double($unit)}]
            set dy [expr {abs([[$tie getBBox] yMin] - [[$buffer getBBox] yMin]) / double($unit)}]
            if {$dx + $dy > 20.0} {
                error "a tie cell of metal revision bit $bit stands [format %.1f [expr {$dx + $dy}]] um from its buffer"
            }
        }
    }
    return $value
}
