name,figure,value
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
pep_lane,cell_area_um2,401619
pep_lane,core_area_um2,1.12504e+06
pep_lane,die_area_um2,1.16212e+06
pep_lane,excepted_endpoints,654
pep_lane,exceptions,23
pep_lane,hold_slack_ns,0.058699
pep_lane,max_delays_ns,5
pep_lane,period_ns,8.695
pep_lane,power_mw,24.6245
pep_lane,setup_slack_ns,1.27328
pep_lane,synth_cells,13221
pep_lane,timed_endpoints,21713
pep_lane,wire_length_um,1.06029e+06
