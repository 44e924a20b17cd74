name,figure,value
hornsea_dqc,bench_cycles_per_row,12
hornsea_dqc,bench_idle_end_ns,6613.3
hornsea_dqc,bench_idle_start_ns,2841.3
hornsea_dqc,bench_load_end_ns,20347.6
hornsea_dqc,bench_load_start_ns,11656.9
hornsea_dqc,cell_area_um2,9675.3
hornsea_dqc,core_area_um2,28612.5
hornsea_dqc,die_area_um2,29393.4
hornsea_dqc,excepted_endpoints,2800
hornsea_dqc,exceptions,17
hornsea_dqc,hold_slack_ns,0.005291
hornsea_dqc,max_delays_ns,10.943
hornsea_dqc,period_ns,0.943
hornsea_dqc,power_mw,72.8567
hornsea_dqc,setup_slack_ns,0.037911
hornsea_dqc,synth_cells,57660
hornsea_dqc,timed_endpoints,40722
hornsea_dqc,wire_length_um,427470
hornsea_dqc_eco,bench_cycles_per_row,12
hornsea_dqc_eco,bench_idle_end_ns,6753.8
hornsea_dqc_eco,bench_idle_start_ns,2981.8
hornsea_dqc_eco,bench_load_end_ns,20417.4
hornsea_dqc_eco,bench_load_start_ns,11726.7
hornsea_dqc_eco,cell_area_um2,9694.93
hornsea_dqc_eco,core_area_um2,28612.5
hornsea_dqc_eco,die_area_um2,29393.4
hornsea_dqc_eco,excepted_endpoints,2848
hornsea_dqc_eco,exceptions,17
hornsea_dqc_eco,hold_slack_ns,0.00579
hornsea_dqc_eco,max_delays_ns,10.943
hornsea_dqc_eco,period_ns,0.943
hornsea_dqc_eco,power_mw,72.7423
hornsea_dqc_eco,setup_slack_ns,0.03789
hornsea_dqc_eco,synth_cells,58046
hornsea_dqc_eco,timed_endpoints,40818
hornsea_dqc_eco,wire_length_um,429739
hornsea_dqc_fast,bench_cycles_per_row,12
hornsea_dqc_fast,bench_idle_end_ns,6291.6
hornsea_dqc_fast,bench_idle_start_ns,2959.6
hornsea_dqc_fast,bench_load_end_ns,18340.6
hornsea_dqc_fast,bench_load_start_ns,10663.6
hornsea_dqc_fast,cell_area_um2,9963.87
hornsea_dqc_fast,core_area_um2,28612.5
hornsea_dqc_fast,die_area_um2,29393.4
hornsea_dqc_fast,excepted_endpoints,2860
hornsea_dqc_fast,exceptions,17
hornsea_dqc_fast,hold_slack_ns,0.005579
hornsea_dqc_fast,max_delays_ns,10.833
hornsea_dqc_fast,period_ns,0.833
hornsea_dqc_fast,power_mw,83.1362
hornsea_dqc_fast,setup_slack_ns,0.022915
hornsea_dqc_fast,synth_cells,59367
hornsea_dqc_fast,timed_endpoints,41042
hornsea_dqc_fast,wire_length_um,434382
hornsea_dqc_lp,bench_cycles_per_row,12
hornsea_dqc_lp,bench_idle_end_ns,6753.8
hornsea_dqc_lp,bench_idle_start_ns,2981.8
hornsea_dqc_lp,bench_load_end_ns,20417.4
hornsea_dqc_lp,bench_load_start_ns,11726.7
hornsea_dqc_lp,cell_area_um2,9763.99
hornsea_dqc_lp,core_area_um2,28612.5
hornsea_dqc_lp,die_area_um2,29393.4
hornsea_dqc_lp,excepted_endpoints,2932
hornsea_dqc_lp,exceptions,17
hornsea_dqc_lp,hold_slack_ns,0.005928
hornsea_dqc_lp,max_delays_ns,10.943
hornsea_dqc_lp,period_ns,0.943
hornsea_dqc_lp,power_mw,58.5259
hornsea_dqc_lp,setup_slack_ns,0.016743
hornsea_dqc_lp,synth_cells,58160
hornsea_dqc_lp,timed_endpoints,40394
hornsea_dqc_lp,wire_length_um,405007
hornsea_dqc_metal,bench_cycles_per_row,12
hornsea_dqc_metal,bench_idle_end_ns,6753.8
hornsea_dqc_metal,bench_idle_start_ns,2981.8
hornsea_dqc_metal,bench_load_end_ns,20417.4
hornsea_dqc_metal,bench_load_start_ns,11726.7
hornsea_dqc_metal,cell_area_um2,9802.64
hornsea_dqc_metal,core_area_um2,28612.5
hornsea_dqc_metal,die_area_um2,29393.4
hornsea_dqc_metal,excepted_endpoints,2860
hornsea_dqc_metal,exceptions,17
hornsea_dqc_metal,hold_slack_ns,0.005278
hornsea_dqc_metal,max_delays_ns,10.943
hornsea_dqc_metal,period_ns,0.943
hornsea_dqc_metal,power_mw,73.0831
hornsea_dqc_metal,setup_slack_ns,0.034034
hornsea_dqc_metal,synth_cells,57855
hornsea_dqc_metal,timed_endpoints,41036
hornsea_dqc_metal,wire_length_um,432976
hornsea_dqc_rev04,bench_cycles_per_row,12
hornsea_dqc_rev04,bench_idle_end_ns,6753.8
hornsea_dqc_rev04,bench_idle_start_ns,2981.8
hornsea_dqc_rev04,bench_load_end_ns,20417.4
hornsea_dqc_rev04,bench_load_start_ns,11726.7
hornsea_dqc_rev04,cell_area_um2,9802.64
hornsea_dqc_rev04,core_area_um2,28612.5
hornsea_dqc_rev04,die_area_um2,29393.4
hornsea_dqc_rev04,excepted_endpoints,2848
hornsea_dqc_rev04,exceptions,17
hornsea_dqc_rev04,hold_slack_ns,0.004415
hornsea_dqc_rev04,max_delays_ns,10.943
hornsea_dqc_rev04,period_ns,0.943
hornsea_dqc_rev04,power_mw,73.0827
hornsea_dqc_rev04,setup_slack_ns,0.034035
hornsea_dqc_rev04,synth_cells,58054
hornsea_dqc_rev04,timed_endpoints,41030
hornsea_dqc_rev04,wire_length_um,432644
hornsea_dqc_spare,bench_cycles_per_row,12
hornsea_dqc_spare,bench_idle_end_ns,6753.8
hornsea_dqc_spare,bench_idle_start_ns,2981.8
hornsea_dqc_spare,bench_load_end_ns,20417.4
hornsea_dqc_spare,bench_load_start_ns,11726.7
hornsea_dqc_spare,cell_area_um2,9802.64
hornsea_dqc_spare,core_area_um2,28612.5
hornsea_dqc_spare,die_area_um2,29393.4
hornsea_dqc_spare,excepted_endpoints,2848
hornsea_dqc_spare,exceptions,17
hornsea_dqc_spare,hold_slack_ns,0.004415
hornsea_dqc_spare,max_delays_ns,10.943
hornsea_dqc_spare,period_ns,0.943
hornsea_dqc_spare,power_mw,73.0827
hornsea_dqc_spare,setup_slack_ns,0.034035
hornsea_dqc_spare,synth_cells,57689
hornsea_dqc_spare,timed_endpoints,41030
hornsea_dqc_spare,wire_length_um,432644
