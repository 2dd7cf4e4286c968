lassign $argv source target module
set outputs [lrange $argv 3 end]
if {$module eq "" || [llength $outputs] == 0} {
    puts stderr "usage: drop_outputs.tcl SOURCE TARGET MODULE OUTPUT..."
    exit 1
}

set channel [open $source]
set text [read $channel]
close $channel

# PORT LIST
if {![regexp -indices "module\\s+$module\\s*\\((\[^)\]*)\\)\\s*;" $text match list]} {
    puts stderr "drop_outputs: no header of module $module in $source"
    exit 1
}
lassign $list first last
set kept {}
foreach name [split [string range $text $first $last] ,] {
    if {[string trim $name] ni $outputs} {
        lappend kept [string trim $name]
    }
}
if {[llength $kept] != [llength [split [string range $text $first $last] ,]] - [llength $outputs]} {
    puts stderr "drop_outputs: $module lacks one of $outputs"
    exit 1
}
set text [string replace $text $first $last [join $kept ",\n    "]]

# DECLARATIONS
# Each dropped output stays as a wire, so its drivers keep a net.
foreach port $outputs {
    set pattern "(\\n\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;"
    if {[regsub $pattern $text "\\1wire\\2 $port;" text] != 1} {
        puts stderr "drop_outputs: no single output declaration of $port"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
