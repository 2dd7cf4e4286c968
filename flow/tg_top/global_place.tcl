source flow/lib/setup.tcl

read_kit slow $macro_lefs $macro_libs
open_stage 2_scan
read_constraints
read_kit_wires

# GLOBAL PLACEMENT
# The core's centre lies on the tiles, and cells that the placer starts
# there are left on them and later carried far. Every cell is therefore
# held above the tile row while it is placed. Port buffers, which join the
# band below the tiles later, are not yet in the design. The fence goes
# once the cells are legal.
set block [ord::get_db_block]
lassign [core_box] core_left core_bottom core_right core_top
set tile_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_macro} {
        set tile_top [expr {max($tile_top, [[$inst getBBox] yMax])}]
    }
}
set region [odb::dbRegion_create $block above_tiles]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $core_left] [expr {$tile_top + [dbu 4.0]}] [dbu $core_right] [dbu $core_top]
set group [odb::dbGroup_create $region above_tiles]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $group addInst $inst
    }
}

global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
detailed_placement
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# SCAN CHAINS
# Chains never mix clocks, so each clock's flops are dealt to its own
# chains by where they landed.
set scan_masters [dict values $scan_pairs]
set in_ports {}
set unclocked [llength [scan_flops $scan_masters]]
dict for {clock chains} $scan_chains {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] getName] in $scan_masters} {
            lappend flops $inst
        }
    }
    incr unclocked -[llength $flops]
    set chain_in [lmap chain $chains { string cat "scan_in\[$chain\]" }]
    set chain_out [lmap chain $chains { string cat "scan_out\[$chain\]" }]
    set lengths [stitch_scan_chains $flops [llength $chains] $chain_in $chain_out \
        $scan_data_pin $scan_out_pin $sync_first_stage]
    puts "scan chains on $clock: $lengths flops"
    if {[tcl::mathfunc::max {*}$lengths] > $scan_chain_max} {
        puts "warning: a $clock chain is longer than $scan_chain_max flops"
    }
    lappend in_ports {*}$chain_in
}
if {$unclocked != 0} {
    error "$unclocked scan flops are on neither clock"
}
write_scan_chains $report_dir/3_1_scan_chains.tsv $in_ports $scan_data_pin $scan_out_pin

save_stage 3_1_global_place
