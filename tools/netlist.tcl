read_db $env(LAYOUT_ODB)

# Taps, fill and decap have no function and no Liberty view, so they stay out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $env(LAYOUT_NETLIST)
