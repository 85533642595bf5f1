name,figure,value
tkm,bench_cycles,7724
tkm,bench_peak_full_cycles,384
tkm,bench_peak_run_cycles,131
tkm,bench_sustained_cycles,6734
tkm,bench_sustained_postings,32722
tkm,cell_area_um2,8355.96
tkm,core_area_um2,20306.6
tkm,die_area_um2,21581.2
tkm,excepted_endpoints,700
tkm,exceptions,16
tkm,hold_slack_ns,0.01113
tkm,max_delays_ns,0.941
tkm,period_ns,0.941
tkm,power_mw,63.3348
tkm,setup_slack_ns,0.118547
tkm,sustained_postings_per_cycle,4.85922
tkm,synth_cells,58950
tkm,timed_endpoints,32660
tkm,wire_length_um,352098
tkm_1200,bench_cycles,7956
tkm_1200,bench_peak_full_cycles,384
tkm_1200,bench_peak_run_cycles,131
tkm_1200,bench_sustained_cycles,6734
tkm_1200,bench_sustained_postings,32722
tkm_1200,cell_area_um2,8355.96
tkm_1200,core_area_um2,20306.6
tkm_1200,die_area_um2,21581.2
tkm_1200,excepted_endpoints,700
tkm_1200,exceptions,16
tkm_1200,hold_slack_ns,0.01113
tkm_1200,max_delays_ns,0.833
tkm_1200,period_ns,0.833
tkm_1200,power_mw,68.2007
tkm_1200,setup_slack_ns,0.010547
tkm_1200,sustained_postings_per_cycle,4.85922
tkm_1200,synth_cells,58950
tkm_1200,timed_endpoints,32660
tkm_1200,wire_length_um,352098
