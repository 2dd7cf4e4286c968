source flow/flat_design.tcl

set mode $::env(FLAT_MODE)
read_flat_constraints $::env(FLAT_SDC)

# PARASITICS
# Drivers without parasitics are allowed only on nets that load nothing,
# such as the unused period bits of the period macros.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "annotation report not understood"
}
set loaded {}
foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                      [llength [get_ports -quiet -of_objects $net]] > 0} {
        lappend loaded $name
    }
}
verdict parasitics_${mode}_$corner [expr {[llength $loaded] == 0}] \
    [string trim "$unannotated drivers without parasitics, [llength $loaded] of them with loads [lrange $loaded 0 3]"]

# SLACK
set prefix $flat_dir/flat_${mode}_$corner
report_checks -path_delay max -group_path_count 20 -digits 3 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > ${prefix}_hold.txt

set summary [open ${prefix}_summary.txt w]
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e3} {
        verdict ${check}_${mode}_$corner 0 "no constrained path ($worst)"
        continue
    }
    puts $summary [format "%s_wns_ns %.3f\n%s_tns_ns %.3f" $check [expr {min(0, $worst)}] $check $total]
    verdict ${check}_${mode}_$corner [expr {$worst >= 0}] \
        [format "worst %.3f ns, WNS %.3f ns, TNS %.3f ns" $worst [expr {min(0, $worst)}] $total]
}
close $summary

puts "flat timing $mode $corner: $failures failed"
exit [expr {$failures > 0}]
