name,figure,value
fhg_link,bench_cycles,20875
fhg_link,bench_downlink_samples_per_kcycle,888.9
fhg_link,bench_synced_ns,71696.2
fhg_link,bench_uplink_samples_per_kcycle,888.9
fhg_link,cell_area_um2,138480
fhg_link,core_area_um2,963327
fhg_link,die_area_um2,997945
fhg_link,die_aspect,1.46964
fhg_link,excepted_endpoints,0
fhg_link,exceptions,9
fhg_link,hold_slack_ns,0.023489
fhg_link,period_ns,7.2338
fhg_link,power_mw,20.8167
fhg_link,setup_slack_ns,0.151855
fhg_link,synth_cells,4612
fhg_link,timed_endpoints,8022
fhg_link,wire_length_um,662771
fhg_link_sync,bench_cycles,20875
fhg_link_sync,bench_downlink_samples_per_kcycle,888.9
fhg_link_sync,bench_synced_ns,71674.5
fhg_link_sync,bench_uplink_samples_per_kcycle,888.9
fhg_link_sync,cell_area_um2,137080
fhg_link_sync,core_area_um2,963327
fhg_link_sync,die_area_um2,997945
fhg_link_sync,die_aspect,1.46964
fhg_link_sync,excepted_endpoints,0
fhg_link_sync,exceptions,9
fhg_link_sync,hold_slack_ns,0.02904
fhg_link_sync,period_ns,7.2338
fhg_link_sync,power_mw,20.5036
fhg_link_sync,setup_slack_ns,0.150544
fhg_link_sync,synth_cells,4432
fhg_link_sync,timed_endpoints,8022
fhg_link_sync,wire_length_um,701450
fhg_top,bench_cycles,20875
fhg_top,bench_downlink_samples_per_kcycle,888.9
fhg_top,bench_synced_ns,71696.2
fhg_top,bench_uplink_samples_per_kcycle,888.9
fhg_top,cell_area_um2,494116
fhg_top,core_area_um2,8.88122e+06
fhg_top,die_area_um2,9.03052e+06
fhg_top,die_aspect,1.9954
fhg_top,excepted_endpoints,34
fhg_top,exceptions,22
fhg_top,hold_slack_ns,0.028926
fhg_top,max_delays_ns,21.7014
fhg_top,period_ns,7.2338
fhg_top,power_mw,130.226
fhg_top,setup_slack_ns,0.195742
fhg_top,synth_cells,13909
fhg_top,timed_endpoints,29620
fhg_top,wire_length_um,2.16065e+06
fhg_top_antenna,bench_cycles,11659
fhg_top_antenna,bench_downlink_samples_per_kcycle,888.9
fhg_top_antenna,bench_uplink_samples_per_kcycle,888.9
fhg_top_antenna,cell_area_um2,489991
fhg_top_antenna,core_area_um2,8.88122e+06
fhg_top_antenna,die_area_um2,9.03052e+06
fhg_top_antenna,die_aspect,1.9954
fhg_top_antenna,excepted_endpoints,12
fhg_top_antenna,exceptions,22
fhg_top_antenna,hold_slack_ns,0.020421
fhg_top_antenna,max_delays_ns,21.7014
fhg_top_antenna,period_ns,7.2338
fhg_top_antenna,power_mw,125.16
fhg_top_antenna,setup_slack_ns,0.169042
fhg_top_antenna,synth_cells,13259
fhg_top_antenna,timed_endpoints,29601
fhg_top_antenna,wire_length_um,2.12583e+06
fhg_top_em,bench_cycles,20875
fhg_top_em,bench_downlink_samples_per_kcycle,888.9
fhg_top_em,bench_synced_ns,71674.5
fhg_top_em,bench_uplink_samples_per_kcycle,888.9
fhg_top_em,cell_area_um2,489991
fhg_top_em,core_area_um2,8.88122e+06
fhg_top_em,die_area_um2,9.03052e+06
fhg_top_em,die_aspect,1.9954
fhg_top_em,excepted_endpoints,12
fhg_top_em,exceptions,22
fhg_top_em,hold_slack_ns,0.01868
fhg_top_em,max_delays_ns,21.7014
fhg_top_em,period_ns,7.2338
fhg_top_em,power_mw,129.078
fhg_top_em,setup_slack_ns,0.169042
fhg_top_em,synth_cells,13259
fhg_top_em,timed_endpoints,29601
fhg_top_em,wire_length_um,2.12583e+06
fhg_top_sat,bench_cycles,20875
fhg_top_sat,bench_downlink_samples_per_kcycle,888.9
fhg_top_sat,bench_synced_ns,71696.2
fhg_top_sat,bench_uplink_samples_per_kcycle,888.9
fhg_top_sat,cell_area_um2,489442
fhg_top_sat,core_area_um2,8.88122e+06
fhg_top_sat,die_area_um2,9.03052e+06
fhg_top_sat,die_aspect,1.9954
fhg_top_sat,excepted_endpoints,12
fhg_top_sat,exceptions,22
fhg_top_sat,hold_slack_ns,0.002981
fhg_top_sat,max_delays_ns,21.7014
fhg_top_sat,period_ns,7.2338
fhg_top_sat,power_mw,130.393
fhg_top_sat,setup_slack_ns,0.18244
fhg_top_sat,synth_cells,13709
fhg_top_sat,timed_endpoints,29607
fhg_top_sat,wire_length_um,2.12066e+06
fhg_top_sync,bench_cycles,20875
fhg_top_sync,bench_downlink_samples_per_kcycle,888.9
fhg_top_sync,bench_synced_ns,71674.5
fhg_top_sync,bench_uplink_samples_per_kcycle,888.9
fhg_top_sync,cell_area_um2,489991
fhg_top_sync,core_area_um2,8.88122e+06
fhg_top_sync,die_area_um2,9.03052e+06
fhg_top_sync,die_aspect,1.9954
fhg_top_sync,excepted_endpoints,12
fhg_top_sync,exceptions,22
fhg_top_sync,hold_slack_ns,0.01868
fhg_top_sync,max_delays_ns,21.7014
fhg_top_sync,period_ns,7.2338
fhg_top_sync,power_mw,129.078
fhg_top_sync,setup_slack_ns,0.169042
fhg_top_sync,synth_cells,13259
fhg_top_sync,timed_endpoints,29601
fhg_top_sync,wire_length_um,2.12583e+06
