source build/kit/kit.tcl
set corner $::env(SIGNOFF_CORNER)
foreach lib [concat $kit_libs($corner) $kit_macro_libs] {
    read_liberty $lib
}
read_db build/final/riesa_dni.odb
read_spef $final_spef
set ::clock_tree_built 1
read_sdc $final_sdc
