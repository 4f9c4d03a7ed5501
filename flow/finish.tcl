set input_db build/eco/riesa_dni.odb
set ::clock_tree_built 1
source flow/read_corners.tcl
file mkdir build/final

report_design_area

source flow/supply_keepouts.tcl
remove_supply_keepouts

# Every gap in the rows is filled, beside each cell with the cells of its own threshold flavour:
# decoupling capacitors first, widest first, and plain fillers in what they leave. The wide
# decaps keep the count of fill cells near a tenth of what fillers alone would need (0.108 um
# against 1.188 um), which keeps the DEF and the sign-off tools' memory small, and they add
# charge on the supply next to the switching cells.
set fill_cells {}
foreach flavour {R L SL} {
    foreach size {x10 x6 x4 x2 x1} {
        lappend fill_cells DECAP${size}_ASAP7_75t_$flavour
    }
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_db build/final/riesa_dni.odb
write_def build/final/riesa_dni.def
write_verilog -remove_cells $fill_cells build/final/riesa_dni.v
