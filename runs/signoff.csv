name,figure,value
qfm,bench_cycles,36200
qfm,bench_holes_quads_per_kcycle,1998
qfm,bench_merge_rate_pct,15
qfm,bench_quads_per_kcycle,2000
qfm,bench_token_to_record_max_cycles,4
qfm,bench_warp_gap_min_cycles,4
qfm,cell_area_um2,11309
qfm,core_area_um2,35694
qfm,die_area_um2,36532.1
qfm,excepted_endpoints,31
qfm,exceptions,8
qfm,hold_slack_ns,0.000494
qfm,max_delays_ns,1
qfm,period_ns,1
qfm,power_mw,103.319
qfm,setup_slack_ns,-0.057324
qfm,synth_cells,69968
qfm,timed_endpoints,56488
qfm,wire_length_um,860977
qfm_final,bench_cycles,36194
qfm_final,bench_holes_quads_per_kcycle,1998
qfm_final,bench_merge_rate_pct,17
qfm_final,bench_quads_per_kcycle,2000
qfm_final,bench_token_to_record_max_cycles,5
qfm_final,bench_warp_gap_min_cycles,4
qfm_final,cell_area_um2,14054.9
qfm_final,core_area_um2,35694
qfm_final,die_area_um2,36532.1
qfm_final,excepted_endpoints,31
qfm_final,exceptions,8
qfm_final,hold_slack_ns,-1.3e-05
qfm_final,max_delays_ns,1
qfm_final,period_ns,1
qfm_final,power_mw,109.973
qfm_final,setup_slack_ns,-0.006993
qfm_final,synth_cells,88381
qfm_final,timed_endpoints,69429
qfm_final,wire_length_um,1.20193e+06
