set_thread_count $::env(VIEWS_THREADS)
set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set final_spef $::env(VIEWS_SPEF)
set final_sdc constraints/riesa_dni_$mode.sdc
source flow/read_final_corner.tcl

# the mode's constraints flattened, with the reference register and derates of this corner
file mkdir $views/sdc
write_sdc $views/sdc/riesa_dni_${mode}_$corner.sdc
