proc fail {text} {
    puts stderr "break_netlist: $text"
    exit 1
}

# Finds the statement of an instance, written escaped or plain, whose name
# is name or, with prefix set, begins with it. Returns the indices of its
# first and last character.
proc find_instance {text name {prefix 0}} {
    regsub -all {\W} $name {\\&} pattern
    set tail [expr {$prefix ? {\S*} : {}}]
    if {![regexp -indices "\n\\s*\\S+\\s+\\\\?$pattern$tail\\s+\\(" $text match]} {
        fail "no instance $name"
    }
    set first [expr {[lindex $match 0] + 1}]
    set last [string first ");" $text $first]
    return [list $first [expr {$last + 1}]]
}

proc pin_net {statement pin} {
    if {![regexp "\\.$pin\\((\[^()\]*)\\)" $statement match net]} {
        fail "no pin $pin in: [string range $statement 0 80]"
    }
    return $net
}

proc set_pin {text name pin net {prefix 0}} {
    lassign [find_instance $text $name $prefix] first last
    set statement [string range $text $first $last]
    if {[regsub "\\.$pin\\((\[^()\]*)\\)" $statement ".$pin\($net\)" statement] != 1} {
        fail "no pin $pin on $name"
    }
    return [string replace $text $first $last $statement]
}

proc chain_member {report chain position} {
    set channel [open $report]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] row_chain row_position instance
        if {$row_chain == $chain && $row_position == $position} {
            close $channel
            return [string map {\\ {}} $instance]
        }
    }
    close $channel
    fail "$report has no position $position in chain $chain"
}

lassign $argv kind source target
set channel [open $source]
set text [read $channel]
close $channel

# FAULTS
if {$kind eq "gate"} {
    # The first instance of CELL becomes NEW_CELL.
    lassign [lrange $argv 3 end] cell new_cell
    regsub -all {\W} $cell {\\&} pattern
    if {![regexp -indices "\n(\\s*)$pattern\\s" $text match indent]} {
        fail "no instance of $cell"
    }
    set first [expr {[lindex $indent 1] + 1}]
    set text [string replace $text $first [expr {$first + [string length $cell] - 1}] $new_cell]
} elseif {$kind eq "reset"} {
    # The first flop whose name begins with the register's loses its reset.
    set register [lindex $argv 3]
    set text [set_pin $text $register RESET_B "1'b1" 1]
} elseif {$kind eq "skip"} {
    # The flop at POSITION leaves its chain, whose next flop takes its input.
    lassign [lrange $argv 3 end] report chain position
    set leaving [chain_member $report $chain $position]
    set next [chain_member $report $chain [expr {$position + 1}]]
    lassign [find_instance $text $leaving] first last
    set feed [pin_net [string range $text $first $last] SCD]
    set text [set_pin $text $next SCD $feed]
} else {
    fail "usage: break_netlist.tcl gate SOURCE TARGET CELL NEW_CELL
       break_netlist.tcl reset SOURCE TARGET REGISTER
       break_netlist.tcl skip SOURCE TARGET CHAIN_REPORT CHAIN POSITION"
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "break_netlist: $kind fault written to $target"
