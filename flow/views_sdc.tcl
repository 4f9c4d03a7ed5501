source build/kit/kit.tcl
set_thread_count $::env(VIEWS_THREADS)
set views $::env(VIEWS_DIR)
set corner $::env(SIGNOFF_CORNER)
set mode $::env(VIEWS_MODE)

foreach lib [concat $kit_libs($corner) $kit_macro_libs] {
    read_liberty $lib
}
read_db build/final/riesa_dni.odb
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/riesa_dni_$mode.sdc

# the mode's constraints flattened, with the reference register and derates of this corner
file mkdir $views/sdc
write_sdc $views/sdc/riesa_dni_${mode}_$corner.sdc
