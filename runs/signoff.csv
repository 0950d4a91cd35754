name,figure,value
kelowna_gmp,bench_client_bytes_per_cycle,12.259
kelowna_gmp,bench_cycles,110696
kelowna_gmp,bench_line_bytes_per_cycle,16
kelowna_gmp,cell_area_um2,13625.3
kelowna_gmp,core_area_um2,44528.9
kelowna_gmp,die_area_um2,46408.4
kelowna_gmp,excepted_endpoints,432
kelowna_gmp,exceptions,23
kelowna_gmp,hold_slack_ns,0.003457
kelowna_gmp,max_delays_ns,13
kelowna_gmp,period_ns,1
kelowna_gmp,power_mw,138.337
kelowna_gmp,setup_slack_ns,0.010774
kelowna_gmp,synth_cells,87277
kelowna_gmp,timed_endpoints,100684
kelowna_gmp,wire_length_um,872187
