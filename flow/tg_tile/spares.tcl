source flow/lib/setup.tcl
source flow/lib/spares.tcl

read_kit slow
open_stage 3_2_place
read_constraints
read_kit_wires

# SPARE CELLS
# Clusters on the placed logic, each logic cell within spare_radius of one,
# ahead of the tree so that the tree and routing allow for them.
puts "spare clusters: [insert_spares $spare_radius $report_dir/3_3_spares.txt]"
puts [read [open $report_dir/3_3_spares.txt]]

estimate_parasitics -placement
report_stage 3_3_spares
save_stage 3_3_spares
