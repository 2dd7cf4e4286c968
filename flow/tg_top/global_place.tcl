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

# CHANNELS
# The channels between the table macros carry the macros' buses, and their
# rows are a third of the top's. Filled like the strip, they took the link
# FIFOs' storage and read logic as well, and global routing then detoured
# the FIFO read paths through the crowded channels (-0.79 ns at a strip of
# 243 um). Each channel's rows are held to channel_density, which leaves
# the macros' own logic there and keeps the rest in the strip.
set channel_blockages {}
set table_macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $tile_macro} continue
        set inst
    }]]
foreach west [lrange $table_macros 0 end-1] east [lrange $table_macros 1 end] {
    set x0 [expr {[microns [[$west getBBox] xMax]] + $macro_halo}]
    set x1 [expr {[microns [[$east getBBox] xMin]] - $macro_halo}]
    if {$x1 - $x0 < 2 * $macro_halo} continue
    set y0 [microns [expr {min([[$west getBBox] yMin], [[$east getBBox] yMin])}]]
    lappend channel_blockages [create_blockage -region [list $x0 $y0 $x1 $core_top] -max_density $channel_density]
}
puts "channels held to $channel_density% at placement: [llength $channel_blockages]"

global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
# Legalization takes a blockage with a density limit for a full one, so the
# channels' limits go before it.
foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}

# READ DATA REGISTERS
# A table macro's read takes most of the clock, and its pins spread over
# 784 um of edge. The placer left some of the registers that capture them
# at the channel's mouth, up to 0.8 mm from their pin (-0.495 ns at global
# route with a strip of 235.8 um). Each register that a macro output drives
# directly therefore goes into the row beside its pin.
set scan_masters [dict values $scan_pairs]
set moved 0
foreach macro $table_macros {
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [box_centre [$iterm getBBox]] x y
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {$flop eq $macro || ![$load isInputSignal] || [[$flop getMaster] getName] ni $scan_masters} continue
            set width [microns [[$flop getMaster] getWidth]]
            if {abs($x - [microns [$box xMin]]) < abs($x - [microns [$box xMax]])} {
                set flop_x [expr {[microns [$box xMin]] - $macro_halo - $width}]
            } else {
                set flop_x [expr {[microns [$box xMax]] + $macro_halo}]
            }
            $flop setLocation [dbu $flop_x] [dbu $y]
            incr moved
        }
    }
}
puts "read data registers beside their macro pins: $moved"
detailed_placement
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# SCAN CHAINS
# Chains never mix clocks, so each clock's flops are dealt to its own
# chains by where they landed.
set unclocked [llength [scan_flops $scan_masters]]
set clock_flops {}
dict for {clock chains} $scan_chains {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] getName] in $scan_masters} {
            lappend flops $inst
        }
    }
    incr unclocked -[llength $flops]
    dict set clock_flops $clock $flops
}
if {$unclocked != 0} {
    error "$unclocked scan flops are on neither clock"
}

# TILE CHAINS
# Each scan port that scan_chains leaves out enters a tile chain, and the
# tile's scan output drives the scan_out port of the same number. That
# chain goes on from the tile's pin through a segment of the top's flops of
# the tile's clock before it reaches the port, so that the tile chains and
# the top's own chains of that clock come out about equally long. The tile's
# chain lengths come from its own chain report.
set tile_report [file dirname [file dirname $::env(TILE_LEF)]]/reports/3_1_scan_chains.tsv
set tile_lengths [read_chain_report $tile_report]
set named [concat {*}[dict values $scan_chains]]
set tile_chains {}
foreach in_port [bus_bits scan_in] {
    regexp {\[(\d+)\]$} $in_port -> chain
    if {$chain in $named} continue
    set entry [next_scan_flop [port_net $in_port] $scan_data_pin]
    if {[llength $entry] != 2} {
        error "$in_port does not lead into a tile"
    }
    lassign $entry tile index
    set out_port "scan_out\[$chain\]"
    set tile_net [[$tile findITerm "scan_out\[$index\]"] getNet]
    if {$tile_net eq "NULL" || [llength [$tile_net getITerms]] != 1 ||
        [lmap bterm [$tile_net getBTerms] { $bterm getName }] ne [list $out_port]} {
        error "[$tile getName]/scan_out\[$index\] does not drive $out_port alone"
    }
    set clock [block_scan_clock $tile $index]
    if {![dict exists $scan_chains $clock]} {
        error "[$tile getName] shifts on $clock, which has no chains at the top"
    }
    dict set tile_chains $chain [list $tile $index $clock [dict get $tile_lengths $index]]
}

# Every chain of a clock is held to the even share of the clock's flops,
# those in the tiles included, as the share rounded down or up. A tile
# chain's segment makes up the rest. The top's own chains, which share what
# is left evenly, take the rounded-up lengths first, so that they never
# fall a flop short of the share when the tile chains take them all.
set segment_sizes {}
dict for {clock chains} $scan_chains {
    set total [llength [dict get $clock_flops $clock]]
    set count [llength $chains]
    dict for {chain entry} $tile_chains {
        lassign $entry tile index tile_clock length
        if {$tile_clock ne $clock} continue
        incr total $length
        incr count
    }
    set share [expr {$total / $count}]
    set longer [expr {max(0, $total % $count - [llength $chains])}]
    foreach chain [lsort -integer [dict keys $tile_chains]] {
        lassign [dict get $tile_chains $chain] tile index tile_clock length
        if {$tile_clock ne $clock} continue
        set target [expr {$share + ($longer > 0 ? 1 : 0)}]
        incr longer -1
        dict set segment_sizes $chain [expr {max(1, $target - $length)}]
    }
}

# A tile's segments take the top's flops nearest above it, lowest first,
# one band per chain in the order of the tile's own bands. Each band is
# walked west to east like a chain of its own.
set tiles {}
dict for {chain entry} $tile_chains {
    lassign $entry tile index
    dict lappend tiles $tile [list $index $chain]
}
set tile_order {}
foreach tile [dict keys $tiles] {
    lappend tile_order [list [[$tile getBBox] xMin] $tile]
}
set chain_lengths {}
foreach pair [lsort -integer -index 0 $tile_order] {
    set tile [lindex $pair 1]
    set box [$tile getBBox]
    set chains [lmap entry [lsort -integer -index 0 [dict get $tiles $tile]] { lindex $entry 1 }]
    set clock [lindex [dict get $tile_chains [lindex $chains 0]] 2]
    set needed 0
    foreach chain $chains {
        incr needed [dict get $segment_sizes $chain]
    }

    set keyed {}
    foreach flop [dict get $clock_flops $clock] {
        lassign [inst_center $flop] x y
        set gap [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
        lappend keyed [list $gap $y [$flop getName] $flop]
    }
    set nearest [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
    if {[llength $nearest] < $needed} {
        error "[$tile getName] needs $needed flops on $clock, [llength $nearest] are left"
    }
    set taken [lsort -integer -index 1 [lsort -index 2 [lrange $nearest 0 $needed-1]]]
    dict set clock_flops $clock [lmap entry [lrange $nearest $needed end] { lindex $entry 3 }]

    set first 0
    foreach chain $chains {
        lassign [dict get $tile_chains $chain] - index - length
        set size [dict get $segment_sizes $chain]
        set band [lmap entry [lrange $taken $first [expr {$first + $size - 1}]] { lindex $entry 3 }]
        incr first $size
        set members [order_chain $band [expr {[$box xMax] - [$box xMin]}]]

        set tile_pin [$tile findITerm "scan_out\[$index\]"]
        $tile_pin disconnect
        set tile_net [odb::dbNet_create $block "[$tile getName]_scan_out_$index"]
        $tile_pin connect $tile_net
        set segment [link_scan_chain $members $tile_net "scan_out\[$chain\]" \
            $scan_data_pin $scan_out_pin $sync_first_stage]
        dict set chain_lengths $chain [expr {$length + $segment}]
    }
}

# TOP CHAINS
dict for {clock chains} $scan_chains {
    set chain_in [lmap chain $chains { string cat "scan_in\[$chain\]" }]
    set chain_out [lmap chain $chains { string cat "scan_out\[$chain\]" }]
    set lengths [stitch_scan_chains [dict get $clock_flops $clock] [llength $chains] $chain_in $chain_out \
        $scan_data_pin $scan_out_pin $sync_first_stage]
    foreach chain $chains length $lengths {
        dict set chain_lengths $chain $length
    }
}

foreach chain [lsort -integer [dict keys $chain_lengths]] {
    set length [dict get $chain_lengths $chain]
    puts "scan chain $chain: $length flops"
}
write_scan_chains $report_dir/3_1_scan_chains.tsv [bus_bits scan_in] $scan_data_pin $scan_out_pin

save_stage 3_1_global_place
