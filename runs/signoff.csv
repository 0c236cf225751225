name,figure,value
fhr_port-south,bench_cut_lost_words,0
fhr_port-south,bench_cut_sections_missing,0
fhr_port-south,bench_hold_2_64ns_append_drops,134
fhr_port-south,bench_hold_4_128ns_append_drops,0
fhr_port-south,bench_hold_7_64ns_append_drops,0
fhr_port-south,bench_hold_7_64ns_lost_words,0
fhr_port-south,bench_hold_7_64ns_sections_missing,0
fhr_port-south,bench_lost_words,0
fhr_port-south,bench_release_latency_cycles,7
fhr_port-south,bench_release_stall_cycles,0
fhr_port-south,cell_area_um2,7611.55
fhr_port-south,core_area_um2,11088.1
fhr_port-south,die_area_um2,11316.7
fhr_port-south,excepted_endpoints,25128
fhr_port-south,exceptions,13
fhr_port-south,hold_slack_ns,0.010437
fhr_port-south,max_delays_ns,7.25051
fhr_port-south,period_ns,0.964506
fhr_port-south,power_mw,8.90173
fhr_port-south,setup_slack_ns,0.070296
fhr_port-south,synth_cells,28972
fhr_port-south,timed_endpoints,49200
fhr_port-south,wire_length_um,212786
fhr_port-west,bench_cut_lost_words,0
fhr_port-west,bench_cut_sections_missing,0
fhr_port-west,bench_hold_2_64ns_append_drops,134
fhr_port-west,bench_hold_4_128ns_append_drops,0
fhr_port-west,bench_hold_7_64ns_append_drops,0
fhr_port-west,bench_hold_7_64ns_lost_words,0
fhr_port-west,bench_hold_7_64ns_sections_missing,0
fhr_port-west,bench_lost_words,0
fhr_port-west,bench_release_latency_cycles,7
fhr_port-west,bench_release_stall_cycles,0
fhr_port-west,cell_area_um2,7534.1
fhr_port-west,core_area_um2,11088.1
fhr_port-west,die_area_um2,11316.7
fhr_port-west,excepted_endpoints,25012
fhr_port-west,exceptions,13
fhr_port-west,hold_slack_ns,0.010752
fhr_port-west,max_delays_ns,7.25051
fhr_port-west,period_ns,0.964506
fhr_port-west,power_mw,8.33898
fhr_port-west,setup_slack_ns,0.05115
fhr_port-west,synth_cells,28972
fhr_port-west,timed_endpoints,49200
fhr_port-west,wire_length_um,210722
fhr_top,bench_cut_lost_words,0
fhr_top,bench_cut_sections_missing,0
fhr_top,bench_hold_2_64ns_append_drops,134
fhr_top,bench_hold_4_128ns_append_drops,0
fhr_top,bench_hold_7_64ns_append_drops,0
fhr_top,bench_hold_7_64ns_lost_words,0
fhr_top,bench_hold_7_64ns_sections_missing,0
fhr_top,bench_lost_words,0
fhr_top,bench_release_latency_cycles,7
fhr_top,bench_release_stall_cycles,0
fhr_top,cell_area_um2,19620.3
fhr_top,core_area_um2,406024
fhr_top,die_area_um2,408781
fhr_top,excepted_endpoints,19552
fhr_top,exceptions,28
fhr_top,hold_slack_ns,0.003264
fhr_top,max_delays_ns,7.25051
fhr_top,period_ns,0.964506
fhr_top,power_mw,276.28
fhr_top,setup_slack_ns,0.009876
fhr_top,synth_cells,77365
fhr_top,timed_endpoints,110165
fhr_top,wire_length_um,1.51121e+06
