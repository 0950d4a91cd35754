name,figure,value
kelowna_gmp,bench_client_bytes_per_cycle,12.259
kelowna_gmp,bench_cycles,110696
kelowna_gmp,bench_line_bytes_per_cycle,16
kelowna_gmp,cell_area_um2,13630.8
kelowna_gmp,core_area_um2,44528.9
kelowna_gmp,die_area_um2,46408.4
kelowna_gmp,excepted_endpoints,506
kelowna_gmp,exceptions,23
kelowna_gmp,hold_slack_ns,0.004868
kelowna_gmp,max_delays_ns,13
kelowna_gmp,period_ns,1
kelowna_gmp,power_mw,138.179
kelowna_gmp,setup_slack_ns,0.020743
kelowna_gmp,synth_cells,87334
kelowna_gmp,timed_endpoints,100719
kelowna_gmp,wire_length_um,876396
