proc extract_corners {spef} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}
