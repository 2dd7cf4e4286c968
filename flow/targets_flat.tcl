source flow/flat_design.tcl

read_flat_constraints $::env(FLAT_SDC)

# Early and late arrival of a tclk rise at a pin, for each edge of the
# data, in ns.
proc tclk_arrivals {pin} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    set found {}
    foreach {- rise_early rise_late fall_early fall_late} [regexp -all -inline {\(tclk \^\) r (-?[0-9.]+|---):(-?[0-9.]+|---) f (-?[0-9.]+|---):(-?[0-9.]+|---)} $text] {
        foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
            if {$early ne "---" && $late ne "---"} {
                lappend found [list $early $late]
            }
        }
    }
    return $found
}

# CLOCK TREE
# Every rising-edge register and macro clock pin of tclk, the tiles' own
# included. The insertion delay is the latest late arrival. Skew is taken
# between arrivals midway between early and late, so that the derates,
# which the timing checks already carry, do not count twice.
set insertion_max 5.1
set skew_max      0.8
set sinks [all_registers -rise_clock tclk -edge_triggered -clock_pins]
set latest -1e9
set latest_pin ""
set middles {}
set missing 0
foreach pin $sinks {
    set times [tclk_arrivals $pin]
    if {![llength $times]} {
        incr missing
        continue
    }
    lassign [lindex $times 0] early late
    if {$late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
    }
    lappend middles [list [expr {($early + $late) / 2}] [get_full_name $pin]]
}
set middles [lsort -real -index 0 $middles]
set macro_pins [llength [lsearch -all [lmap item $middles { lindex $item 1 }] */A_CLK]]
set tile_pins [llength [lsearch -all [lmap item $middles { lindex $item 1 }] u_tile*]]
puts [format "tclk sinks at %s: %d, %d in the tiles, %d macro clock pins, %d without arrival" \
    $corner [llength $sinks] $tile_pins $macro_pins $missing]
if {[llength $middles] < 2} {
    verdict clock_insertion_$corner 0 "no tclk sinks timed"
    verdict clock_skew_$corner 0 "no tclk sinks timed"
} else {
    lassign [lindex $middles 0] earliest earliest_pin
    lassign [lindex $middles end] last last_pin
    set skew [expr {$last - $earliest}]
    verdict clock_sinks_$corner [expr {$missing == 0 && $tile_pins > 0 && $macro_pins == 18}] \
        "[llength $sinks] sinks, $tile_pins in the tiles, $macro_pins macro clock pins (18), $missing without a tclk arrival"
    verdict clock_insertion_$corner [expr {$latest <= $insertion_max}] \
        [format "%.3f ns at %s, at most %.1f" $latest $latest_pin $insertion_max]
    verdict clock_skew_$corner [expr {$skew <= $skew_max}] \
        [format "%.3f ns, from %.3f (%s) to %.3f (%s), at most %.1f" $skew $earliest $earliest_pin $last $last_pin $skew_max]
}

# EDGE OUTPUTS
# The latest arrival at each edge pin counts from the tclk edge at the
# port, through the tree and the output register, because the vernier
# samples on the source clock. Beside the specification's rule, release
# 1.4 holds the latest pin to release 1.2's figure as its goal.
set edge_max  3.77
set edge_goal 3.65
set edge_report [open $flat_dir/edge_outputs_$corner.txt w]
set edge_ports [get_ports {edge_valid[*] edge_fine[*]}]
set worst -1e9
set worst_port ""
set over 0
set untimed 0
foreach port $edge_ports {
    set times [tclk_arrivals $port]
    if {![llength $times]} {
        incr untimed
        puts $edge_report "[get_full_name $port] untimed"
        continue
    }
    set late [tcl::mathfunc::max {*}[lmap time $times { lindex $time 1 }]]
    puts $edge_report [format "%s %.3f" [get_full_name $port] $late]
    if {$late > $edge_max} {
        incr over
    }
    if {$late > $worst} {
        set worst $late
        set worst_port [get_full_name $port]
    }
}
close $edge_report
verdict edge_outputs_$corner [expr {[llength $edge_ports] == 1408 && $untimed == 0 && $over == 0}] \
    [format "worst %.3f ns at %s, %d of %d pins over %.2f ns, %d untimed" \
        $worst $worst_port $over [llength $edge_ports] $edge_max $untimed]
verdict edge_outputs_goal_$corner [expr {[llength $edge_ports] == 1408 && $untimed == 0 && $worst <= $edge_goal}] \
    [format "worst %.3f ns at %s, goal at most %.2f ns" $worst $worst_port $edge_goal]

puts "flat targets $corner: $failures failed"
exit [expr {$failures > 0}]
