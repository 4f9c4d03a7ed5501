read_db $env(LAYOUT_ODB)
# physical cells have no function and no Liberty view
write_verilog -remove_cells [get_lib_cells -quiet {TAPCELL* FILLER* DECAP*}] $env(LAYOUT_NETLIST)
