source flow/lib/setup.tcl
source flow/lib/spares.tcl

read_kit slow $macro_lefs $macro_libs
open_stage 3_2_place
read_constraints
read_kit_wires

# REVISION BITS
# Each metal revision bit's two tie cells stand beside its buffer, so that
# a change of metal can move the buffer's input from one to the other on a
# short wire. The cells and their nets are dont_touch from the floorplan on.
set block [ord::get_db_block]
set bits 0
foreach inst [$block getInsts] {
    if {![regexp {^u_revision\.g_metal\\\[(\d+)\\\]\.u_metal_bit\.u_bit$} [$inst getName] -> bit]} continue
    set prefix [string range [$inst getName] 0 end-5]
    lassign [$inst getLocation] x y
    set offset [[$inst getMaster] getWidth]
    foreach tie {u_high u_low} {
        set cell [$block findInst $prefix$tie]
        if {$cell eq "NULL"} {
            error "metal revision bit $bit has no $tie"
        }
        $cell setLocation [expr {$x + $offset}] $y
        $cell setPlacementStatus PLACED
        incr offset [[$cell getMaster] getWidth]
    }
    incr bits
}
if {$bits != 8} {
    error "expected 8 metal revision bits, found $bits"
}
puts "metal revision bits: $bits"

# SPARE CELLS
# Clusters on the placed logic of the strip and the channels, each logic
# cell within spare_radius of one, ahead of the tree.
puts "spare clusters: [insert_spares $spare_radius $report_dir/3_3_spares.txt]"
puts [read [open $report_dir/3_3_spares.txt]]

# The revision cells stay where they now stand. The clock tree stage's
# repair and legalization move cells, and can take a tie further from its
# buffer than the 20 um that the final stage checks.
foreach inst [$block getInsts] {
    if {[regexp {^u_revision\.g_metal\\\[\d+\\\]\.u_metal_bit\.} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

estimate_parasitics -placement
report_stage 3_3_spares
save_stage 3_3_spares
