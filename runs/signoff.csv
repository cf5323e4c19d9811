name,figure,value
frostfish_evr,bench_empty_row_cycles,5
frostfish_evr,bench_port_words_per_kcycle,1999
frostfish_evr,bench_pull_to_data_cycles,5
frostfish_evr,cell_area_um2,759988
frostfish_evr,core_area_um2,6.25165e+06
frostfish_evr,die_area_um2,6.36674e+06
frostfish_evr,excepted_endpoints,5048
frostfish_evr,exceptions,58
frostfish_evr,hold_slack_ns,0.06333
frostfish_evr,max_delays_ns,12
frostfish_evr,period_ns,11.111
frostfish_evr,power_mw,176.307
frostfish_evr,setup_slack_ns,-0.071254
frostfish_evr,synth_cells,30945
frostfish_evr,timed_endpoints,99679
frostfish_evr,wire_length_um,4.52268e+06
