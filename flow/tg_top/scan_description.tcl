source flow/lib/kit.tcl

set scan_data_pin   SCD
set scan_enable_pin SCE
set scan_out_pin    Q
set clock_pin       CLK
set gated_clock_pin GCLK          ;# output of a clock gate, traced back through its clock_pin
set scan_in_bus     scan_in
set scan_out_bus    scan_out
set test_constants  {test_mode 1} ;# held while the chains shift, besides the enable
set test_period_ns  40.0          ;# shift and capture cycle
set reset_pattern   {*rst_n}      ;# reset ports, held inactive through shift and capture

set script [info script]
set output $::env(SCAN_FILE)

# DESIGN
read_kit slow $::env(SCAN_LEFS)
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]
set design [$block getName]

# Instance and port names as the netlists write them, without the DEF's
# escapes.
proc plain {name} {
    string map {\\ {}} $name
}

proc bus_index {name bus} {
    if {[regexp "^$bus\\\[(\\d+)\\\]\$" [plain $name] -> index]} {
        return $index
    }
    return ""
}

foreach {port value} $test_constants {
    if {[$block findBTerm $port] eq "NULL"} {
        error "$design has no port $port to hold at $value"
    }
}

set reset_ports [lsort [lmap bterm [$block getBTerms] {
    expr {[string match $reset_pattern [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
if {[llength $reset_ports] == 0} {
    error "$design has no reset port ($reset_pattern)"
}

# BLOCK DESCRIPTIONS
# A hardened block's chains come from its own description, written by this
# script from the block's routed DEF. Each chain is keyed by the block's
# scan_in pin.
set block_files [expr {[info exists ::env(SCAN_BLOCKS)] ? [split [string trim $::env(SCAN_BLOCKS)]] : {}}]
set block_chains {}
set block_enables {}
foreach file $block_files {
    set channel [open $file]
    set chains {}
    set numbers {}
    set master ""
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        set fields [split [string trim $line]]
        switch [lindex $fields 0] {
            design {
                set master [lindex $fields 1]
            }
            enable {
                dict set block_enables $master [lrange $fields 1 2]
            }
            constant - capture - hold - spare - unscanned {}
            period_ns {
                if {[lindex $fields 1] != $test_period_ns} {
                    error "$file: period_ns [lindex $fields 1], where $test_period_ns was due"
                }
            }
            chain {
                lassign $fields - number in_pin out_pin clock edge length inverted
                dict set numbers $number $in_pin
                dict set chains $in_pin [dict create out $out_pin clock $clock edge $edge \
                    length $length inverted $inverted flops {}]
            }
            flop {
                lassign $fields - number position name cell inverted
                set in_pin [dict get $numbers $number]
                set flops [dict get $chains $in_pin flops]
                if {$position != [llength $flops]} {
                    error "$file: chain $number has position $position where [llength $flops] was due"
                }
                dict set chains $in_pin flops [lappend flops [list $name $cell $inverted]]
            }
            default {
                error "$file: unknown line '$line'"
            }
        }
    }
    close $channel
    if {$master eq "" || ![dict exists $block_enables $master] || [dict size $chains] == 0} {
        error "$file names no design, enable or chain"
    }
    dict for {in_pin chain} $chains {
        if {[llength [dict get $chain flops]] != [dict get $chain length]} {
            error "$file: chain at $in_pin lists [llength [dict get $chain flops]] flops, not [dict get $chain length]"
        }
    }
    dict set block_chains $master $chains
    puts "$master: [dict size $chains] chains from $file"
}

# PORT BEHIND A NET
# Followed back through buffers, inverters and clock gates. Returns the
# input port and whether the path inverts.
proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        error "[plain [$inst getName]] has [llength $inputs] inputs where one was due"
    }
    return [lindex $inputs 0]
}

proc port_behind {net} {
    global behind
    set name [$net getName]
    if {[info exists behind($name)]} {
        return $behind($name)
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [set behind($name) [list [plain [$bterm getName]] 0]]
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "net [plain $name] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::kit_buffer_pattern $master]} {
        set input [single_input $inst]
        set flip 0
    } elseif {[regexp $::kit_inverter_pattern $master]} {
        set input [single_input $inst]
        set flip 1
    } elseif {[[$driver getMTerm] getName] eq $::gated_clock_pin} {
        set input [$inst findITerm $::clock_pin]
        set flip 0
    } else {
        error "net [plain $name] is driven by [plain [$inst getName]] ($master), not by a port"
    }
    if {[$input getNet] eq "NULL"} {
        error "[plain [$inst getName]]/[[$input getMTerm] getName] is not connected"
    }
    lassign [port_behind [$input getNet]] port parity
    return [set behind($name) [list $port [expr {$parity ^ $flip}]]]
}

proc pin_source {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[plain [$inst getName]]/$pin is not connected"
    }
    port_behind [$iterm getNet]
}

proc edge_name {parity} {
    expr {$parity ? "fall" : "rise"}
}

# NEXT ELEMENT OF A CHAIN
# Everything that a net reaches through buffers and inverters: scan data
# pins of flops, scan inputs of blocks with a description, and scan output
# ports. Each is a list of kind, instance or port, block pin and parity.
proc scan_successors {start} {
    global block_chains
    set found {}
    set queue [list [list $start 0]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net parity
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1

        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [bus_index [$bterm getName] $::scan_out_bus] ne ""} {
                lappend found [list port [plain [$bterm getName]] {} $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[dict exists $block_chains [$master getName] $pin]} {
                    lappend found [list block $inst $pin $parity]
                }
            } elseif {$pin eq $::scan_data_pin} {
                lappend found [list flop $inst {} $parity]
            } elseif {[regexp $::kit_buffer_pattern [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend queue [list [$out getNet] $parity] }
                }
            } elseif {[regexp $::kit_inverter_pattern [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend queue [list [$out getNet] [expr {!$parity}]] }
                }
            }
        }
    }
    return $found
}

# REGISTERS OF THE LEVEL
set registers {}
set blocks {}
set spare_flops {}
set unscanned_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[dict exists $block_chains [$master getName]]} {
            lappend blocks $inst
        }
        continue
    }
    if {![$master isSequential] || [$master findMTerm $gated_clock_pin] ne "NULL"} continue
    # Spare flops stand in no chain, held reset with their data tied; the
    # description lists them apart.
    # A spare flop whose data no tie holds is a register of a metal-only
    # change, still on no chain.
    if {[regexp {^spare_\d+_flop$} [$inst getName]]} {
        set data_net [[$inst findITerm D] getNet]
        set data_driver [expr {$data_net eq "NULL" ? "NULL" : [$data_net getFirstOutput]}]
        set entry [list [plain [$inst getName]] [$master getName]]
        if {$data_driver ne "NULL" && ![regexp $::kit_tie_pattern [[[$data_driver getInst] getMaster] getName]]} {
            lappend unscanned_flops $entry
        } else {
            lappend spare_flops $entry
        }
        continue
    }
    if {[$master findMTerm $scan_data_pin] eq "NULL"} {
        error "register [plain [$inst getName]] ([$master getName]) has no scan input"
    }
    dict set registers [$inst getName] 0
}
if {[dict size $registers] == 0} {
    error "$design has no registers, so its cells have no timing view"
}

# CHAINS
set in_ports {}
foreach bterm [$block getBTerms] {
    set index [bus_index [$bterm getName] $scan_in_bus]
    if {$index ne ""} {
        lappend in_ports [list $index [plain [$bterm getName]]]
    }
}
set in_ports [lmap entry [lsort -integer -index 0 $in_ports] { lindex $entry 1 }]
if {[llength $in_ports] == 0} {
    error "$design has no $scan_in_bus port"
}

set chains {}
set used_segments {}
set ends {}
set enables {}
foreach in_port $in_ports {
    set net [[$block findBTerm $in_port] getNet]
    set parity 0
    set flops {}
    set clocks {}
    set last $in_port
    while {1} {
        set found [scan_successors $net]
        if {[llength $found] == 0} {
            error "the chain from $in_port breaks after $last: no flop, block or $scan_out_bus port follows"
        }
        if {[llength $found] > 1} {
            set names [lmap entry $found {
                expr {[lindex $entry 0] eq "port" ? [lindex $entry 1] : [plain [[lindex $entry 1] getName]]}
            }]
            error "the chain from $in_port forks after $last into [join $names {, }]"
        }
        lassign [lindex $found 0] kind element pin step
        set parity [expr {$parity ^ $step}]

        if {$kind eq "port"} {
            set out_port $element
            break
        }

        if {$kind eq "flop"} {
            set name [$element getName]
            if {![dict exists $registers $name]} {
                error "the chain from $in_port meets [plain $name], which is not a register"
            }
            if {[dict get $registers $name] > 0} {
                error "the chain from $in_port meets [plain $name] a second time"
            }
            dict set registers $name 1
            lappend flops [list [plain $name] [[$element getMaster] getName] $parity]
            lassign [pin_source $element $clock_pin] clock clock_parity
            dict set clocks [list $clock [edge_name $clock_parity]] 1
            dict set enables [pin_source $element $scan_enable_pin] 1
            set last [plain $name]
            set net [[$element findITerm $scan_out_pin] getNet]
            continue
        }

        # A block's chain, from its description. Its clock and enable are
        # the block's ports, and the nets on those pins lead on to ours.
        set inst_name [plain [$element getName]]
        set master [[$element getMaster] getName]
        set segment [dict get $block_chains $master $pin]
        if {[dict exists $used_segments $inst_name/$pin]} {
            error "the chain from $in_port enters $inst_name/$pin, which [dict get $used_segments $inst_name/$pin] entered before"
        }
        dict set used_segments $inst_name/$pin $in_port
        foreach flop [dict get $segment flops] {
            lassign $flop name cell inverted
            lappend flops [list $inst_name/$name $cell [expr {$parity ^ $inverted}]]
        }
        lassign [pin_source $element [dict get $segment clock]] clock clock_parity
        set block_edge [expr {[dict get $segment edge] eq "fall"}]
        dict set clocks [list $clock [edge_name [expr {$clock_parity ^ $block_edge}]]] 1
        lassign [dict get $block_enables $master] enable_pin active
        lassign [pin_source $element $enable_pin] enable enable_parity
        dict set enables [list $enable [expr {$enable_parity ^ !$active}]] 1
        set parity [expr {$parity ^ [dict get $segment inverted]}]
        set out_pin [dict get $segment out]
        set last "$inst_name/$out_pin"
        set net [[$element findITerm $out_pin] getNet]
        if {$net eq "NULL"} {
            error "the chain from $in_port ends at $inst_name/$out_pin, which is not connected"
        }
    }

    if {[llength $flops] == 0} {
        error "the chain from $in_port holds no flop"
    }
    if {[dict exists $ends $out_port]} {
        error "the chains from [dict get $ends $out_port] and $in_port both end at $out_port"
    }
    dict set ends $out_port $in_port
    if {[dict size $clocks] != 1} {
        error "the chain from $in_port mixes clocks: [join [dict keys $clocks] {, }]"
    }
    lassign [lindex [dict keys $clocks] 0] clock edge
    dict set chains $in_port [dict create out $out_port clock $clock edge $edge inverted $parity flops $flops]
}

# COMPLETENESS
set missing {}
dict for {name count} $registers {
    if {$count == 0} {
        lappend missing [plain $name]
    }
}
if {[llength $missing]} {
    error "scan flops on no chain: [llength $missing] of [dict size $registers], among them\
        [join [lrange [lsort $missing] 0 4] {, }]"
}

set unused {}
foreach inst $blocks {
    set inst_name [plain [$inst getName]]
    foreach pin [dict keys [dict get $block_chains [[$inst getMaster] getName]]] {
        if {![dict exists $used_segments $inst_name/$pin]} {
            lappend unused $inst_name/$pin
        }
    }
}
if {[llength $unused]} {
    error "[llength $unused] block chains are on no chain: [join [lrange $unused 0 4] {, }]"
}

foreach bterm [$block getBTerms] {
    set port [plain [$bterm getName]]
    if {[bus_index $port $scan_out_bus] ne "" && ![dict exists $ends $port]} {
        error "no chain ends at $port"
    }
}

if {[dict size $enables] != 1} {
    error "the scan enables hang on more than one port: [join [dict keys $enables] {, }]"
}
lassign [lindex [dict keys $enables] 0] enable_port enable_parity

# DESCRIPTION
set temporary $output.partial
set channel [open $temporary w]
set sources [lmap file [concat $::env(SCAN_DEF) $block_files] { file tail $file }]
puts $channel "# Generated by $script from [join $sources { and }]; do not edit."
puts $channel "# Flops are listed in shift order, position 0 next to the chain's scan input. Instance names are"
puts $channel "# those of the netlists, with / between the levels. Inverted is 1 where the value that a flop"
puts $channel "# holds is the complement of the bit shifted in at the scan input."
puts $channel "design $design"
puts $channel "enable $enable_port [expr {!$enable_parity}]"
foreach {port value} $test_constants {
    puts $channel "constant $port $value"
}
puts $channel "# Each pattern shifts in with the enable at its shift value and every chain's clock running. The"
puts $channel "# enable then takes its other value, every clock stays low for one period, and one capture pulse"
puts $channel "# is given on one clock only while the others stay low. The next shift moves the result out."
puts $channel "# The reset ports are held inactive throughout."
puts $channel "period_ns $test_period_ns"
puts $channel "capture one_clock [lsort -unique [lmap chain [dict values $chains] { dict get $chain clock }]]"
foreach port $reset_ports {
    puts $channel "hold $port 1"
}
puts $channel "# chain NUMBER SCAN_IN SCAN_OUT CLOCK EDGE LENGTH INVERTED"
dict for {in_port chain} $chains {
    puts $channel [format "chain %d %s %s %s %s %d %d" [bus_index $in_port $scan_in_bus] $in_port \
        [dict get $chain out] [dict get $chain clock] [dict get $chain edge] [llength [dict get $chain flops]] \
        [dict get $chain inverted]]
}
puts $channel "# flop CHAIN POSITION INSTANCE CELL INVERTED"
dict for {in_port chain} $chains {
    set number [bus_index $in_port $scan_in_bus]
    set position 0
    foreach flop [dict get $chain flops] {
        lassign $flop name cell inverted
        puts $channel "flop $number $position $name $cell $inverted"
        incr position
    }
}
if {[llength $unscanned_flops]} {
    puts $channel "# unscanned INSTANCE CELL: a spare flop that a metal-only change uses as a register, on no"
    puts $channel "# chain; the scan test neither loads nor observes it, and the faults of its logic are left"
    puts $channel "# to the functional tests"
    foreach flop $unscanned_flops {
        puts $channel "unscanned [lindex $flop 0] [lindex $flop 1]"
    }
}
if {[llength $spare_flops]} {
    puts $channel "# spare INSTANCE CELL: a spare flop on no chain, held reset with its data tied low"
    foreach spare $spare_flops {
        puts $channel "spare [lindex $spare 0] [lindex $spare 1]"
    }
}
close $channel
file rename -force $temporary $output

set lengths [lmap chain [dict values $chains] { llength [dict get $chain flops] }]
puts "$design: [dict size $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
    [tcl::mathop::+ {*}$lengths] in all, enable $enable_port, written to $output"
