set corner SS
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set corner $::env(SIGNOFF_CORNER)
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# transition limits of the grade
set_max_transition 80 [current_design]
set_max_transition -clock_path 50 [all_clocks]

# aging and variation derates of this corner, written by the set-up of the grade
source build/kit/derate_$corner.sdc
