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
fhr_port-south,cell_area_um2,7542.34
fhr_port-south,core_area_um2,10980.3
fhr_port-south,die_area_um2,11207.8
fhr_port-south,excepted_endpoints,24734
fhr_port-south,exceptions,13
fhr_port-south,hold_slack_ns,0.010065
fhr_port-south,max_delays_ns,7.25051
fhr_port-south,period_ns,0.964506
fhr_port-south,power_mw,8.41973
fhr_port-south,setup_slack_ns,0.091677
fhr_port-south,synth_cells,28577
fhr_port-south,timed_endpoints,48724
fhr_port-south,wire_length_um,208773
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
fhr_port-west,cell_area_um2,7440.7
fhr_port-west,core_area_um2,10980.3
fhr_port-west,die_area_um2,11207.8
fhr_port-west,excepted_endpoints,24786
fhr_port-west,exceptions,13
fhr_port-west,hold_slack_ns,0.009918
fhr_port-west,max_delays_ns,7.25051
fhr_port-west,period_ns,0.964506
fhr_port-west,power_mw,8.0033
fhr_port-west,setup_slack_ns,0.079641
fhr_port-west,synth_cells,28577
fhr_port-west,timed_endpoints,48724
fhr_port-west,wire_length_um,206480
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
