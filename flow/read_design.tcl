source build/kit/kit.tcl
source flow/layout_settings.tcl
set_thread_count $::env(LAYOUT_THREADS)

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
foreach lib [concat $kit_libs(SS) $kit_macro_libs] {
    read_liberty $lib
}

if {[info exists input_db]} {
    read_db $input_db
} else {
    read_verilog $::env(LAYOUT_NETLIST)
    link_design riesa_dni
}
set block [ord::get_db_block]
set db [ord::get_db]

# Every name or pattern in an object query of the constraints must find something, so a
# constraint that matches nothing stops the run here instead of leaving its paths untimed.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $sdc_queries {
    rename $query sdc_unchecked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [sdc_unchecked_QUERY {*}$args]
        set flags {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            switch -glob -- $word {
                -quiet - -of_objects { return $found }
                -filter { incr index }
                -* { lappend flags $word }
                default { lappend patterns {*}$word }
            }
        }
        foreach pattern $patterns {
            if {[llength [sdc_unchecked_QUERY -quiet {*}$flags $pattern]] == 0} {
                error "constraint matches nothing: QUERY $pattern"
            }
        }
        return $found
    }]
}
read_sdc $::env(LAYOUT_SDC)
foreach query $sdc_queries {
    rename $query {}
    rename sdc_unchecked_$query $query
}

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $dont_use_cells
