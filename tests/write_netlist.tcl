read_db $::env(NETLIST_DB)

# Cells without an output, such as fill, decap and antenna diodes, carry no
# logic and are left out.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] in {OUTPUT INOUT}} {
                incr outputs
            }
        }
        if {$outputs == 0 && ![$master isBlock]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
