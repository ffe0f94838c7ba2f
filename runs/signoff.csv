name,figure,value
dipper_pep,bench_deskew_align_fails,12
dipper_pep,bench_fit_cycles,16
dipper_pep,bench_pair_cycles,32
dipper_pep,bench_pulses_dropped,0
dipper_pep,bench_rate_cps,2132.8
dipper_pep,bench_rejoin_align_fails,3
dipper_pep,bench_ring_refused_at_20ns,0
dipper_pep,bench_stress_poisson_drop_pct,0
dipper_pep,bench_stress_random_drop_pct,1.515
dipper_pep,bench_words_lost,0
dipper_pep,bench_workload_end_ns,1.12027e+06
dipper_pep,bench_workload_start_ns,620266
dipper_pep,cell_area_um2,532078
dipper_pep,core_area_um2,1.01018e+07
dipper_pep,die_area_um2,1.03551e+07
dipper_pep,excepted_endpoints,528
dipper_pep,exceptions,17
dipper_pep,hold_slack_ns,0.089651
dipper_pep,max_delays_ns,5
dipper_pep,period_ns,8.695
dipper_pep,power_mw,92.735
dipper_pep,setup_slack_ns,1.04815
dipper_pep,synth_cells,16972
dipper_pep,timed_endpoints,25533
dipper_pep,wire_length_um,2.94378e+06
dipper_pep_126,bench_deskew_align_fails,12
dipper_pep_126,bench_fit_cycles,16
dipper_pep_126,bench_pair_cycles,32
dipper_pep_126,bench_pulses_dropped,0
dipper_pep_126,bench_rate_cps,2132.8
dipper_pep_126,bench_rejoin_align_fails,2
dipper_pep_126,bench_ring_refused_at_20ns,0
dipper_pep_126,bench_stress_poisson_drop_pct,0
dipper_pep_126,bench_stress_random_drop_pct,1.515
dipper_pep_126,bench_words_lost,0
dipper_pep_126,bench_workload_end_ns,1.12027e+06
dipper_pep_126,bench_workload_start_ns,620266
dipper_pep_126,cell_area_um2,532078
dipper_pep_126,core_area_um2,1.01018e+07
dipper_pep_126,die_area_um2,1.03551e+07
dipper_pep_126,excepted_endpoints,528
dipper_pep_126,exceptions,17
dipper_pep_126,hold_slack_ns,0.089651
dipper_pep_126,max_delays_ns,5
dipper_pep_126,period_ns,7.905
dipper_pep_126,power_mw,90.8087
dipper_pep_126,setup_slack_ns,0.258148
dipper_pep_126,synth_cells,16972
dipper_pep_126,timed_endpoints,25533
dipper_pep_126,wire_length_um,2.94378e+06
dipper_pep_compact,bench_deskew_align_fails,12
dipper_pep_compact,bench_fit_cycles,16
dipper_pep_compact,bench_pair_cycles,32
dipper_pep_compact,bench_pulses_dropped,0
dipper_pep_compact,bench_rate_cps,2132.8
dipper_pep_compact,bench_rejoin_align_fails,3
dipper_pep_compact,bench_ring_refused_at_20ns,0
dipper_pep_compact,bench_stress_poisson_drop_pct,0
dipper_pep_compact,bench_stress_random_drop_pct,1.515
dipper_pep_compact,bench_words_lost,0
dipper_pep_compact,bench_workload_end_ns,1.12027e+06
dipper_pep_compact,bench_workload_start_ns,620266
dipper_pep_compact,cell_area_um2,552557
dipper_pep_compact,core_area_um2,5.5632e+06
dipper_pep_compact,die_area_um2,8.66122e+06
dipper_pep_compact,excepted_endpoints,528
dipper_pep_compact,exceptions,17
dipper_pep_compact,hold_slack_ns,0.090366
dipper_pep_compact,max_delays_ns,5
dipper_pep_compact,period_ns,8.695
dipper_pep_compact,power_mw,96.2404
dipper_pep_compact,setup_slack_ns,1.05658
dipper_pep_compact,synth_cells,16972
dipper_pep_compact,timed_endpoints,25533
dipper_pep_compact,wire_length_um,3.16166e+06
dipper_pep_compact_126,bench_deskew_align_fails,12
dipper_pep_compact_126,bench_fit_cycles,16
dipper_pep_compact_126,bench_pair_cycles,32
dipper_pep_compact_126,bench_pulses_dropped,0
dipper_pep_compact_126,bench_rate_cps,2132.8
dipper_pep_compact_126,bench_rejoin_align_fails,2
dipper_pep_compact_126,bench_ring_refused_at_20ns,0
dipper_pep_compact_126,bench_stress_poisson_drop_pct,0
dipper_pep_compact_126,bench_stress_random_drop_pct,1.515
dipper_pep_compact_126,bench_words_lost,0
dipper_pep_compact_126,bench_workload_end_ns,1.12027e+06
dipper_pep_compact_126,bench_workload_start_ns,620266
dipper_pep_compact_126,cell_area_um2,550705
dipper_pep_compact_126,core_area_um2,5.5632e+06
dipper_pep_compact_126,die_area_um2,8.66122e+06
dipper_pep_compact_126,excepted_endpoints,528
dipper_pep_compact_126,exceptions,17
dipper_pep_compact_126,hold_slack_ns,0.129469
dipper_pep_compact_126,max_delays_ns,5
dipper_pep_compact_126,period_ns,7.905
dipper_pep_compact_126,power_mw,91.514
dipper_pep_compact_126,setup_slack_ns,0.304346
dipper_pep_compact_126,synth_cells,16840
dipper_pep_compact_126,timed_endpoints,25543
dipper_pep_compact_126,wire_length_um,3.16465e+06
pep_lane,bench_deskew_align_fails,12
pep_lane,bench_fit_cycles,16
pep_lane,bench_pair_cycles,32
pep_lane,bench_pulses_dropped,0
pep_lane,bench_rate_cps,2132.8
pep_lane,bench_rejoin_align_fails,3
pep_lane,bench_ring_refused_at_20ns,0
pep_lane,bench_stress_poisson_drop_pct,0
pep_lane,bench_stress_random_drop_pct,1.515
pep_lane,bench_words_lost,0
pep_lane,bench_workload_end_ns,1.12027e+06
pep_lane,bench_workload_start_ns,620266
pep_lane,cell_area_um2,404811
pep_lane,core_area_um2,1.12504e+06
pep_lane,die_area_um2,1.16212e+06
pep_lane,excepted_endpoints,654
pep_lane,exceptions,23
pep_lane,hold_slack_ns,0.041234
pep_lane,max_delays_ns,5
pep_lane,period_ns,8.695
pep_lane,power_mw,20.6694
pep_lane,setup_slack_ns,1.22485
pep_lane,synth_cells,13557
pep_lane,timed_endpoints,20309
pep_lane,wire_length_um,1.08045e+06
pep_lane_126,bench_deskew_align_fails,12
pep_lane_126,bench_fit_cycles,16
pep_lane_126,bench_pair_cycles,32
pep_lane_126,bench_pulses_dropped,0
pep_lane_126,bench_rate_cps,2132.8
pep_lane_126,bench_rejoin_align_fails,2
pep_lane_126,bench_ring_refused_at_20ns,0
pep_lane_126,bench_stress_poisson_drop_pct,0
pep_lane_126,bench_stress_random_drop_pct,1.515
pep_lane_126,bench_words_lost,0
pep_lane_126,bench_workload_end_ns,1.12027e+06
pep_lane_126,bench_workload_start_ns,620266
pep_lane_126,cell_area_um2,404811
pep_lane_126,core_area_um2,1.12504e+06
pep_lane_126,die_area_um2,1.16212e+06
pep_lane_126,excepted_endpoints,654
pep_lane_126,exceptions,23
pep_lane_126,hold_slack_ns,0.041234
pep_lane_126,max_delays_ns,5
pep_lane_126,period_ns,7.905
pep_lane_126,power_mw,20.0154
pep_lane_126,setup_slack_ns,1.09045
pep_lane_126,synth_cells,13557
pep_lane_126,timed_endpoints,20309
pep_lane_126,wire_length_um,1.08045e+06
pep_lane_compact,bench_deskew_align_fails,12
pep_lane_compact,bench_fit_cycles,16
pep_lane_compact,bench_pair_cycles,32
pep_lane_compact,bench_pulses_dropped,0
pep_lane_compact,bench_rate_cps,2132.8
pep_lane_compact,bench_rejoin_align_fails,3
pep_lane_compact,bench_ring_refused_at_20ns,0
pep_lane_compact,bench_stress_poisson_drop_pct,0
pep_lane_compact,bench_stress_random_drop_pct,1.515
pep_lane_compact,bench_words_lost,0
pep_lane_compact,bench_workload_end_ns,1.12027e+06
pep_lane_compact,bench_workload_start_ns,620266
pep_lane_compact,cell_area_um2,409428
pep_lane_compact,core_area_um2,896793
pep_lane_compact,die_area_um2,929546
pep_lane_compact,excepted_endpoints,654
pep_lane_compact,exceptions,23
pep_lane_compact,hold_slack_ns,0.089012
pep_lane_compact,max_delays_ns,5
pep_lane_compact,period_ns,8.695
pep_lane_compact,power_mw,21.5239
pep_lane_compact,setup_slack_ns,1.34719
pep_lane_compact,synth_cells,13557
pep_lane_compact,timed_endpoints,20309
pep_lane_compact,wire_length_um,1.21208e+06
pep_lane_compact_126,bench_deskew_align_fails,12
pep_lane_compact_126,bench_fit_cycles,16
pep_lane_compact_126,bench_pair_cycles,32
pep_lane_compact_126,bench_pulses_dropped,0
pep_lane_compact_126,bench_rate_cps,2132.8
pep_lane_compact_126,bench_rejoin_align_fails,2
pep_lane_compact_126,bench_ring_refused_at_20ns,0
pep_lane_compact_126,bench_stress_poisson_drop_pct,0
pep_lane_compact_126,bench_stress_random_drop_pct,1.515
pep_lane_compact_126,bench_words_lost,0
pep_lane_compact_126,bench_workload_end_ns,1.12027e+06
pep_lane_compact_126,bench_workload_start_ns,620266
pep_lane_compact_126,cell_area_um2,404221
pep_lane_compact_126,core_area_um2,896793
pep_lane_compact_126,die_area_um2,929546
pep_lane_compact_126,excepted_endpoints,654
pep_lane_compact_126,exceptions,23
pep_lane_compact_126,hold_slack_ns,0.068368
pep_lane_compact_126,max_delays_ns,5
pep_lane_compact_126,period_ns,7.905
pep_lane_compact_126,power_mw,20.1327
pep_lane_compact_126,setup_slack_ns,1.1947
pep_lane_compact_126,synth_cells,13494
pep_lane_compact_126,timed_endpoints,20319
pep_lane_compact_126,wire_length_um,1.13134e+06
