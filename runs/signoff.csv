name,figure,value
mha_head,bench_cycles,6000
mha_head,bench_evicting_lines_per_kcycle,912
mha_head,bench_lines_per_kcycle,1001
mha_head,bench_same_set_accepts_per_kcycle,214
mha_head,bench_snooping_lines_per_kcycle,999
mha_head,bench_window_end_ns,12951
mha_head,bench_window_start_ns,5451
mha_head,cell_area_um2,7992.64
mha_head,core_area_um2,11438.9
mha_head,die_area_um2,11954.6
mha_head,excepted_endpoints,2376
mha_head,exceptions,10
mha_head,hold_slack_ns,0.001113
mha_head,max_delays_ns,1.25
mha_head,period_ns,1.25
mha_head,power_mw,8.59
mha_head,setup_slack_ns,0.01432
mha_head,synth_cells,39851
mha_head,timed_endpoints,48458
mha_head,wire_length_um,264580
mha_top,bench_cycles,6000
mha_top,bench_evicting_lines_per_kcycle,912
mha_top,bench_evicting_read_beats_per_kcycle,671
mha_top,bench_head_read_beats_per_kcycle,997
mha_top,bench_head_write_beats_per_kcycle,1000
mha_top,bench_lines_per_kcycle,1001
mha_top,bench_same_set_accepts_per_kcycle,214
mha_top,bench_snooping_lines_per_kcycle,999
mha_top,bench_window_end_ns,12951
mha_top,bench_window_start_ns,5451
mha_top,cell_area_um2,11916.7
mha_top,core_area_um2,126689
mha_top,die_area_um2,128345
mha_top,excepted_endpoints,1656
mha_top,exceptions,13
mha_top,hold_slack_ns,0.004148
mha_top,max_delays_ns,1.25
mha_top,period_ns,1.25
mha_top,power_mw,142.638
mha_top,setup_slack_ns,-0.034062
mha_top,synth_cells,59520
mha_top,timed_endpoints,71314
mha_top,wire_length_um,1.58453e+06
