source flow/lib/setup.tcl

# One corner per session, as for the tile. With several loaded, every view
# takes the slow corner's clock to output, which hides hold misses at the
# chip top.
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# The tiles' own view of the same corner gives the arcs through them.
read_kit $corner $macro_lefs [dict get $macro_corner_libs $corner]
open_stage 6_final

# CONSTRAINTS
read_view_constraints $view_dir
read_spef $build_dir/final/${design}_$corner.spef

# TIMING VIEW
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# Boxes on a layer, as {xmin ymin xmax ymax} in database units: the supply
# wires and their vias, and the signal wires.
proc layer_shapes {layer} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
                foreach part $parts {
                    if {[[$part getTechLayer] getName] eq $layer} {
                        lappend shapes [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
                    }
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set shape_iterator [odb::dbWireShapeItr]
        $shape_iterator begin $wire
        set shape [odb::dbShape]
        while {[$shape_iterator next $shape]} {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
                lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

proc pin_boxes {layer} {
    set boxes {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $boxes
}

# The layer's shapes that lie inside no pin. Macros with shapes on the layer
# are refused, since their obstructions would need their placement.
proc shapes_outside_pins {layer} {
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        foreach obstruction [$master getObstructions] {
            if {[[$obstruction getTechLayer] getName] eq $layer} {
                error "[$master getName] has an obstruction on $layer"
            }
        }
    }
    set pins [pin_boxes $layer]
    if {[llength $pins] == 0} {
        error "no pin on $layer"
    }
    set outside {}
    foreach shape [layer_shapes $layer] {
        lassign $shape xmin ymin xmax ymax
        set inside 0
        foreach pin $pins {
            lassign $pin pin_xmin pin_ymin pin_xmax pin_ymax
            if {$xmin >= $pin_xmin && $ymin >= $pin_ymin && $xmax <= $pin_xmax && $ymax <= $pin_ymax} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend outside $shape
        }
    }
    return $outside
}

# Replaces the layer's entry in the abstract's OBS section by the given
# boxes, or drops it when there are none.
proc rewrite_obstruction {lef_file layer boxes} {
    set channel [open $lef_file]
    set lines [split [read $channel] "\n"]
    close $channel
    set output {}
    set in_obs 0
    set in_layer 0
    set replaced 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            set in_layer 0
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
            set in_layer [expr {$name eq $layer}]
            if {$in_layer} {
                incr replaced
                if {[llength $boxes] > 0} {
                    lappend output $line
                    foreach box $boxes {
                        lassign $box xmin ymin xmax ymax
                        lappend output [format "     RECT  %s %s %s %s ;" [microns $xmin] [microns $ymin] \
                                            [microns $xmax] [microns $ymax]]
                    }
                }
                continue
            }
        } elseif {$in_layer} {
            continue
        }
        lappend output $line
    }
    if {$replaced != 1} {
        error "the abstract has $replaced OBS entries on $layer, one expected"
    }
    set channel [open $lef_file w]
    puts -nonewline $channel [join $output "\n"]
    close $channel
    puts "abstract: $layer obstruction replaced by [llength $boxes] boxes"
}

# ABSTRACT
# The top's grid and signals take every layer up to TopMetal1, so the
# abstract blocks each of them over the whole die and leaves only the pins.
# TopMetal2 holds only the supply straps, which are the supply pins and run
# to the west and east edges. Its blanket obstruction would stop a chip grid
# at the edge, so it is replaced by the TopMetal2 shapes that are no pin.
if {$corner eq "typ"} {
    set lef_file $view_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef_file
    rewrite_obstruction $lef_file TopMetal2 [shapes_outside_pins TopMetal2]
}
