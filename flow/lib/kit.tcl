# IHP SG13G2 VIEWS
# The same technology LEF, cell LEF and Liberty that sign-off reads.
if {[info exists ::env(PLATFORM_DIR)]} {
    set kit_dir $::env(PLATFORM_DIR)
} else {
    set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
set kit_tech_lef $kit_dir/lef/sg13g2_tech.lef
set kit_cell_lef $kit_dir/lef/sg13g2_stdcell.lef
set kit_site     CoreSite
set kit_corners  {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# Cells that layout must not add. Delay cells stay free for hold repair.
set kit_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}
set kit_fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set kit_buffer_pattern   {^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$}
set kit_inverter_pattern {^sg13g2_inv_[0-9]+$}
set kit_tie_pattern      {^sg13g2_tie(hi|lo)$}

proc kit_liberty {corner} {
    global kit_dir kit_corners
    return $kit_dir/lib/sg13g2_stdcell_[dict get $kit_corners $corner].lib
}

# READING THE KIT
# corners is a list such as {slow} or {slow fast}; the first one is the
# corner of the reports. extra_lefs and extra_libs hold macro views.
proc read_kit {corners {extra_lefs {}} {extra_libs {}}} {
    global kit_tech_lef kit_cell_lef kit_dir kit_dont_use

    read_lef $kit_tech_lef
    read_lef $kit_cell_lef
    foreach lef $extra_lefs {
        read_lef $lef
    }

    if {[llength $corners] == 1} {
        read_liberty [kit_liberty [lindex $corners 0]]
        foreach lib $extra_libs {
            read_liberty $lib
        }
    } else {
        define_corners {*}$corners
        foreach corner $corners {
            read_liberty -corner $corner [kit_liberty $corner]
        }
    }

    set_dont_use [get_lib_cells $kit_dont_use]
}

# Wire values for the estimates before extraction.
proc read_kit_wires {} {
    global kit_dir
    source $kit_dir/setRC.tcl
}

# Capacitance of each corner against the extraction rules, the spread that
# sign-off gives them.
set kit_capacitance_scales {slow 1.12 typ 1.0 fast 0.88}

# Once the tree is built, the signal wires' estimates of each corner follow
# the extraction, since long repeated wires otherwise read up to 0.5 ns
# faster at the slow corner than once extracted. The kit's values stay as
# the default.
proc read_kit_wires_by_corner {corners} {
    global kit_dir kit_capacitance_scales
    set channel [open $kit_dir/setRC.tcl]
    set commands [lsearch -all -inline -regexp [split [read $channel] \n] {^\s*set_(layer|wire)_rc\s}]
    close $channel
    if {[llength $commands] == 0} {
        error "no wire values in $kit_dir/setRC.tcl"
    }
    foreach command $commands {
        {*}$command
    }
    foreach corner $corners {
        set scale [dict get $kit_capacitance_scales $corner]
        foreach command $commands {
            set index [lsearch -exact $command -capacitance]
            if {$index >= 0 && [lsearch -exact $command -clock] < 0} {
                lset command [incr index] [expr {[lindex $command $index] * $scale}]
            }
            {*}$command -corner $corner
        }
    }
}

# TRACKS
# The platform's tracks miss the cells' pin grid. These pitches follow the
# site (0.48 um) across and the pin rows (0.42 um) along.
proc make_kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
    align_tracks
}

# SUPPLY PINS OF THE CELLS
proc connect_kit_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}
