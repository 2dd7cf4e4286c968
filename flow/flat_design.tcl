source flow/lib/kit.tcl

# FLAT DESIGN
# The top's netlist with every tile's netlist linked in, one corner per
# session, and each level's parasitics: a tile's file under its instance.
set corner    $::env(FLAT_CORNER)
set flat_dir  $::env(FLAT_DIR)
set tile_cell tg_tile
file mkdir $flat_dir
set_thread_count $::env(NUM_CORES)

set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty [kit_liberty $corner]
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}

foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST)] {
    if {![file exists $file]} {
        error "missing netlist $file"
    }
    read_verilog $file
}
link_design tg_top

set tiles [lsort [lmap cell [get_cells -filter "ref_name == $tile_cell" *] { get_full_name $cell }]]
if {[llength $tiles] != 4} {
    error "expected four tiles, found [llength $tiles]: $tiles"
}
puts "flat design: $tiles, [llength [get_cells -hierarchical *]] cells, [llength [all_registers -cells]] registers"

# VERDICTS
set failures 0
proc verdict {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failures
    }
}

proc read_level_parasitics {} {
    foreach file [list $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF)] {
        if {![file exists $file]} {
            error "missing parasitics $file"
        }
    }
    read_spef $::env(FLAT_TOP_SPEF)
    foreach tile $::tiles {
        read_spef -path $tile $::env(FLAT_TILE_SPEF)
    }
}

# The constraints count port budgets from the built tree. The parasitics
# are read again after them, because a load set after the parasitics is
# timed wrongly until they are read once more. The 5% derates are set here
# as well, so that constraints without them are still timed with them.
proc read_flat_constraints {sdc} {
    read_level_parasitics
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    read_level_parasitics
}
