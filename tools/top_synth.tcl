# The top reads the tile's RTL for its ports alone. Every read_rtl of the
# shared synthesis script marks the modules in SYNTH_BLACKBOX as black boxes,
# so the top is synthesized by the same recipe as the tile.
rename read_rtl read_rtl_whole
proc read_rtl {args} {
    set boxes {}
    foreach module $::env(SYNTH_BLACKBOX) {
        lappend boxes -blackbox $module
    }
    read_rtl_whole {*}$boxes {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
