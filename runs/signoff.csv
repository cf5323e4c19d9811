name,figure,value
frostfish_evr,bench_empty_row_cycles,5
frostfish_evr,bench_port_words_per_kcycle,2000
frostfish_evr,bench_pull_to_data_cycles,5
frostfish_evr,cell_area_um2,767965
frostfish_evr,core_area_um2,6.25165e+06
frostfish_evr,die_area_um2,6.36674e+06
frostfish_evr,excepted_endpoints,5360
frostfish_evr,exceptions,58
frostfish_evr,hold_slack_ns,0.034081
frostfish_evr,max_delays_ns,12
frostfish_evr,period_ns,11.111
frostfish_evr,power_mw,176.626
frostfish_evr,setup_slack_ns,-0.167568
frostfish_evr,synth_cells,31034
frostfish_evr,timed_endpoints,99649
frostfish_evr,wire_length_um,4.64678e+06
