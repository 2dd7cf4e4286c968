source flow/lib/kit.tcl

# A laid-out stage of a level stands in for its final views until the level
# is routed: its netlist and DEF, and parasitics estimated from its global
# routes or, without them, from the placement.
set design   $::env(VIEW_DESIGN)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set_thread_count $::env(NUM_CORES)

read_liberty [kit_liberty slow]
read_db $::env(VIEW_DB)
source $kit_dir/setRC.tcl

write_verilog $view_dir/$design.v
write_def $view_dir/$design.def

# PARASITICS
# The slow and fast files take the capacitance 12% up and down, as the
# final extraction does.
if {[catch {estimate_parasitics -global_routing -spef_file $view_dir/${design}_typ.spef} message]} {
    puts "no global routes ($message), so the estimate is from the placement"
    estimate_parasitics -placement -spef_file $view_dir/${design}_typ.spef
}
set channel [open $view_dir/${design}_typ.spef]
set spef [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
    set channel [open $view_dir/${design}_$corner.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
    close $channel
}
