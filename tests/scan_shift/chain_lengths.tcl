proc fail {text} {
    puts stderr "chain_lengths: $text"
    exit 1
}

lassign $argv output scan_cells
set groups [lrange $argv 2 end]
if {$output eq "" || $scan_cells eq "" || [llength $groups] == 0} {
    fail "usage: chain_lengths.tcl PLUSARG_FILE SCAN_CELL_PATTERN {REPORT NETLIST PORTS} ..."
}

# SCAN FLOPS OF A NETLIST
proc scan_flop_count {netlist pattern} {
    set channel [open $netlist]
    set count 0
    while {[gets $channel line] >= 0} {
        if {[regexp "^\\s*($pattern)\\s" $line]} {
            incr count
        }
    }
    close $channel
    return $count
}

# CHAINS OF A REPORT
proc report_lengths {report} {
    set channel [open $report]
    gets $channel header
    if {[lrange [split $header \t] 0 1] ne {chain position}} {
        fail "$report does not start with the columns chain and position"
    }
    set lengths {}
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] chain position
        if {![string is integer -strict $chain] || ![string is integer -strict $position]} {
            fail "$report: bad row '$line'"
        }
        set expected [expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}]
        if {$position != $expected} {
            fail "$report: chain $chain has position $position where $expected was due"
        }
        dict set lengths $chain [expr {$expected + 1}]
    }
    close $channel
    return $lengths
}

# PLUSARGS
# Chain i of a report is scan port i of its PORTS. A report must hold
# exactly the scan flops of its netlist, so a flop that left every chain,
# or a report older than the netlist, fails here. A port named in several
# groups runs through each of their chains in turn, and its length is the
# sum of theirs.
set port_lengths {}
foreach group $groups {
    lassign $group report netlist ports
    foreach file [list $report $netlist] {
        if {![file exists $file]} {
            fail "$file is missing"
        }
    }

    set lengths [report_lengths $report]
    if {[dict size $lengths] != [llength $ports]} {
        fail "$report lists [dict size $lengths] chains, [llength $ports] scan ports are given"
    }

    set total 0
    for {set chain 0} {$chain < [llength $ports]} {incr chain} {
        if {![dict exists $lengths $chain]} {
            fail "$report has no chain $chain"
        }
        set length [dict get $lengths $chain]
        incr total $length
        dict incr port_lengths [lindex $ports $chain] $length
    }

    set flops [scan_flop_count $netlist $scan_cells]
    if {$flops != $total} {
        fail "$report holds $total flops in its chains, $netlist has $flops scan flops"
    }
    puts "[file tail $report]: [dict size $lengths] chains, $total flops, as in [file tail $netlist]"
}

set channel [open $output w]
foreach port [lsort -integer [dict keys $port_lengths]] {
    puts $channel "+chain_length_$port=[dict get $port_lengths $port]"
}
close $channel
puts "chains of [join [lsort -integer -unique [dict values $port_lengths]] {, }] flops"
