name,figure,value
fhg_link,bench_cycles,11659
fhg_link,bench_downlink_samples_per_kcycle,888.9
fhg_link,bench_uplink_samples_per_kcycle,888.9
fhg_link,cell_area_um2,132054
fhg_link,core_area_um2,963327
fhg_link,die_area_um2,997945
fhg_link,die_aspect,1.46964
fhg_link,excepted_endpoints,0
fhg_link,exceptions,9
fhg_link,hold_slack_ns,0.030267
fhg_link,period_ns,7.2338
fhg_link,power_mw,19.7181
fhg_link,setup_slack_ns,0.019559
fhg_link,synth_cells,4283
fhg_link,timed_endpoints,7920
fhg_link,wire_length_um,651146
