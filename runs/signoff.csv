name,figure,value
riesa_dni,bench_cycles,25270
riesa_dni,bench_ring_out_bytes_per_column,768
riesa_dni,bench_through_latency_cycles,5
riesa_dni,bench_trib_out_bytes_per_column,768
riesa_dni,cell_area_um2,24487.1
riesa_dni,core_area_um2,93776.8
riesa_dni,die_area_um2,96606.5
riesa_dni,excepted_endpoints,470
riesa_dni,exceptions,9
riesa_dni,hold_slack_ns,0.007827
riesa_dni,max_delays_ns,10.9645
riesa_dni,period_ns,0.9645
riesa_dni,power_mw,244.541
riesa_dni,setup_slack_ns,0.092569
riesa_dni,synth_cells,68727
riesa_dni,timed_endpoints,263845
riesa_dni,wire_length_um,643338
