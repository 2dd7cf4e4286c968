# STAGES
proc open_netlist {netlist} {
    read_verilog $netlist
    link_design $::design
}

proc open_stage {stage} {
    read_db $::build_dir/$stage.odb
}

# Sign-off reads DEF, so every stage leaves both.
proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}

# CONSTRAINTS
# The flow reads the functional constraints with the ports of
# flow_free_ports released from case analysis, so that shift paths are
# timed and repaired too.
proc read_constraints {} {
    read_sdc $::flow_sdc
    if {[llength $::flow_free_ports]} {
        unset_case_analysis [get_ports $::flow_free_ports]
    }
}

# GEOMETRY
proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc die_box {} {
    set box [[ord::get_db_block] getDieArea]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

proc core_box {} {
    set box [[ord::get_db_block] getCoreArea]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "site $name is in no library"
}

# A die at the origin that comes nearest to width x height microns, with a
# core of whole rows and sites and margins of at least margin_x on the west
# and east sides and margin_y on the south and north sides.
proc floorplan_from_die {width height margin_x margin_y site_name} {
    set site [find_site $site_name]
    set site_width [microns [$site getWidth]]
    set row_height [microns [$site getHeight]]
    set margin_x [expr {ceil($margin_x / $site_width) * $site_width}]
    set margin_y [expr {ceil($margin_y / $row_height) * $row_height}]
    set sites [expr {round(($width - 2 * $margin_x) / $site_width)}]
    set rows [expr {round(($height - 2 * $margin_y) / $row_height)}]
    set die_x [expr {$sites * $site_width + 2 * $margin_x}]
    set die_y [expr {$rows * $row_height + 2 * $margin_y}]
    initialize_floorplan -site $site_name -die_area [list 0 0 $die_x $die_y] \
        -core_area [list $margin_x $margin_y [expr {$die_x - $margin_x}] [expr {$die_y - $margin_y}]]
}

# PINS
# Places ports in the given order, evenly along one stretch of an edge
# (begin and end in microns along it), on a layer that crosses that edge.
proc place_pin_row {ports edge layer begin end} {
    lassign [die_box] x0 y0 x1 y1
    set count [llength $ports]
    set step [expr {($end - $begin) / double($count)}]
    set index 0
    foreach port $ports {
        set along [expr {$begin + ($index + 0.5) * $step}]
        switch $edge {
            bottom { set location [list $along $y0] }
            top    { set location [list $along $y1] }
            left   { set location [list $x0 $along] }
            right  { set location [list $x1 $along] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Bits of a bus port, lowest first, as the database names them.
proc bus_bits {bus} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string first "$bus\[" $name] != 0} continue
        set index [string range $name [string length $bus]+1 end-1]
        if {[string is integer -strict $index]} {
            lappend bits [list $index $name]
        }
    }
    lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }
}

# REPORTS
proc cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}

proc core_area {} {
    lassign [core_box] x0 y0 x1 y1
    expr {($x1 - $x0) * ($y1 - $y0)}
}

proc cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isFiller]} {
            incr count
        }
    }
    return $count
}

# Timing, electrical limits and size of a stage, into reports/STAGE_*.txt;
# the summary holds one figure a line for runs/runs.csv.
proc report_stage {stage} {
    set prefix $::report_dir/$stage
    report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 3 > ${prefix}_setup.txt
    report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > ${prefix}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.txt
    report_design_area > ${prefix}_area.txt

    set summary [open ${prefix}_summary.txt w]
    puts $summary "wns_ns [format %.3f [expr {min(0, [worst_slack -max])}]]"
    puts $summary "tns_ns [format %.3f [total_negative_slack -max]]"
    puts $summary "worst_setup_ns [format %.3f [worst_slack -max]]"
    puts $summary "worst_hold_ns [format %.3f [worst_slack -min]]"
    puts $summary "cells [cell_count]"
    puts $summary "cell_area_um2 [format %.0f [cell_area]]"
    puts $summary "core_area_um2 [format %.0f [core_area]]"
    puts $summary "utilization_pct [format %.1f [expr {100 * [cell_area] / [core_area]}]]"
    close $summary
    puts [read [set channel [open ${prefix}_summary.txt]]]
    close $channel
}

# ROUTER MARKERS
# The router writes overflow and rule violations as marker files, and a
# congestion report only where there is some.
proc count_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set count [regexp -all {violation type} [read $channel]]
    close $channel
    return $count
}

# Edges of a global route's congestion report whose usage passes the
# layer's tracks. The report also lists edges that pass only the capacity
# that the layer adjustments leave, which is a reserve for later routing,
# not an overflow. A marker without both figures stops the run.
proc count_overflow_edges {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count 0
    set markers [regexp -all {violation type} $text]
    set figures [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text]
    if {[llength $figures] != 3 * $markers} {
        error "$file: [expr {[llength $figures] / 3}] capacity and usage figures for $markers markers"
    }
    foreach {- capacity usage} $figures {
        if {$usage > $capacity} {
            incr count
        }
    }
    return $count
}

# The router keeps its congestion markers in the block and writes them
# again into the report of a later route that finds no congestion, so a
# new route starts without them.
proc clear_route_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}

# FINAL RESULTS
# Plain fill cells only, because the kit's decap cells break rule M1.b.
proc fill_and_save_final {final_dir} {
    global design kit_fill_cells
    filler_placement $kit_fill_cells
    global_connect
    check_placement -verbose

    file mkdir $final_dir
    save_stage 6_final
    write_def $final_dir/$design.def
    write_verilog $final_dir/$design.v
    write_verilog -include_pwr_gnd $final_dir/${design}_power.v
}

# One extraction serves every corner, each taking its capacitance scale,
# and the corners' parasitics are read back.
proc extract_corners {final_dir corners} {
    global design kit_dir kit_capacitance_scales
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $final_dir/${design}_typ.spef

    set channel [open $final_dir/${design}_typ.spef]
    set spef [read $channel]
    close $channel
    foreach corner $corners {
        set scale [dict get $kit_capacitance_scales $corner]
        set channel [open $final_dir/${design}_$corner.spef w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
        close $channel
    }

    foreach corner $corners {
        read_spef -corner $corner $final_dir/${design}_$corner.spef
    }
}

# VIEW CONSTRAINTS
# A timing model would count the input driver into every arc, the clock's
# too, so the views are written from a copy of the SDC without
# set_driving_cell, which then stands as the flow's SDC.
proc read_view_constraints {view_dir} {
    global design flow_sdc
    set channel [open $flow_sdc]
    set lines [split [read $channel] \n]
    close $channel
    set flow_sdc $view_dir/${design}_views.sdc
    set channel [open $flow_sdc w]
    puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
    close $channel

    set ::clock_tree_built 1
    read_constraints
}

# PORT BUFFERS
# Every port that switches keeps a buffer of its own, as its only load.
# Ports that buffer_ports passed over get one here, and the buffers are
# dont_touch, so that no repair connects logic to a port directly. Returns
# the number of buffers.
proc keep_port_buffers {static_ports} {
    set block [ord::get_db_block]
    set port_buffers {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $port in $static_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
        set others [lmap iterm [$net getITerms] { $iterm getInst }]
        if {[llength $others] != 1 || ![regexp $::kit_buffer_pattern [[[lindex $others 0] getMaster] getName]]} {
            set name [string map {[ _ ] _} $port]
            insert_buffer -buffer_cell sg13g2_buf_1 -net [$net getName] -buffer_name port_$name -net_name port_net_$name
            set others [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
        }
        lappend port_buffers [[lindex $others 0] getName]
    }
    set_dont_touch [get_cells $port_buffers]
    return [llength $port_buffers]
}


# EDGE OUTPUT DRIVERS
# Each edge port's buffer becomes buffer_master, and where register_master
# is given, the register that feeds the buffer becomes that. Returns the
# number of ports.
proc size_edge_drivers {buffer_master {register_master ""}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match edge_* [$bterm getName]]} continue
        set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
        if {[llength [[$bterm getNet] getITerms]] != 1 || ![regexp $::kit_buffer_pattern [[$buffer getMaster] getName]]} {
            error "[$bterm getName] has no buffer of its own"
        }
        set kept [$buffer isDoNotTouch]
        $buffer setDoNotTouch 0
        $buffer swapMaster [$db findMaster $buffer_master]
        $buffer setDoNotTouch $kept
        if {$register_master ne ""} {
            set input [$buffer findITerm A]
            set register [[[$input getNet] getFirstOutput] getInst]
            if {![string match sg13g2_sdfrbpq* [[$register getMaster] getName]]} {
                error "[$bterm getName] is not fed by a register through its buffer"
            }
            $register swapMaster [$db findMaster $register_master]
        }
        incr count
    }
    return $count
}
