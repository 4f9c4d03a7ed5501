source build/kit/kit.tcl
source flow/layout_settings.tcl
set_thread_count $::env(LAYOUT_THREADS)

# Setup is repaired at SS and hold at SS and FF in one session. The derates are set once, for the
# corner that the constraints name (SS unless SIGNOFF_CORNER says otherwise), so the FF clock-path
# aging is covered by the hold margin of the repair instead.
define_corners SS FF
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
foreach corner {SS FF} {
    foreach lib [concat $kit_libs($corner) $kit_macro_libs] {
        read_liberty -corner $corner $lib
    }
}

read_db $input_db
set block [ord::get_db_block]
set db [ord::get_db]
read_sdc $::env(LAYOUT_SDC)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $dont_use_cells
