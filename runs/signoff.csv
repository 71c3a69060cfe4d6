name,figure,value
accb_bank,bench_cycles,27621
accb_bank,bench_drain_cycles,544
accb_bank,bench_rows_per_kcycle,912
accb_bank,cell_area_um2,7541.48
accb_bank,core_area_um2,16959.7
accb_bank,die_area_um2,17056.3
accb_bank,excepted_endpoints,0
accb_bank,exceptions,3
accb_bank,hold_slack_ns,0.000719
accb_bank,period_ns,0.8888
accb_bank,power_mw,88.5721
accb_bank,setup_slack_ns,0.0062
accb_bank,synth_cells,38103
accb_bank,timed_endpoints,50102
accb_bank,wire_length_um,427315
accb_bank_eco,bench_cycles,27639
accb_bank_eco,bench_drain_cycles,544
accb_bank_eco,bench_fold_wait_max,17
accb_bank_eco,bench_rows_per_kcycle,911
accb_bank_eco,cell_area_um2,7548.37
accb_bank_eco,core_area_um2,16959.7
accb_bank_eco,die_area_um2,17056.3
accb_bank_eco,eco_cells_changed,51
accb_bank_eco,excepted_endpoints,0
accb_bank_eco,exceptions,3
accb_bank_eco,hold_slack_ns,0.000722
accb_bank_eco,period_ns,0.8888
accb_bank_eco,power_mw,88.6628
accb_bank_eco,setup_slack_ns,0.005149
accb_bank_eco,synth_cells,38085
accb_bank_eco,timed_endpoints,50122
accb_bank_eco,wire_length_um,428393
accb_drain,bench_cycles,27621
accb_drain,bench_drain_cycles,544
accb_drain,bench_rows_per_kcycle,912
accb_drain,cell_area_um2,4834.26
accb_drain,core_area_um2,7584.22
accb_drain,die_area_um2,7608.69
accb_drain,excepted_endpoints,0
accb_drain,exceptions,3
accb_drain,hold_slack_ns,0.003873
accb_drain,period_ns,0.8888
accb_drain,power_mw,3.55951
accb_drain,setup_slack_ns,0.006704
accb_drain,synth_cells,29623
accb_drain,timed_endpoints,24576
accb_drain,wire_length_um,178892
accb_top,bench_cycles,27621
accb_top,bench_drain_cycles,544
accb_top,bench_rows_per_kcycle,912
accb_top,cell_area_um2,2966.4
accb_top,core_area_um2,98590
accb_top,die_area_um2,98724.1
accb_top,excepted_endpoints,1308
accb_top,exceptions,21
accb_top,hold_slack_ns,0.005805
accb_top,max_delays_ns,10.8888
accb_top,period_ns,0.8888
accb_top,power_mw,370.444
accb_top,setup_slack_ns,0.0135
accb_top,synth_cells,11779
accb_top,timed_endpoints,22756
accb_top,wire_length_um,232746
accb_top_eco,bench_cycles,27639
accb_top_eco,bench_drain_cycles,544
accb_top_eco,bench_fold_wait_max,17
accb_top_eco,bench_rows_per_kcycle,911
accb_top_eco,cell_area_um2,2966.4
accb_top_eco,core_area_um2,98590
accb_top_eco,die_area_um2,98724.1
accb_top_eco,excepted_endpoints,1308
accb_top_eco,exceptions,21
accb_top_eco,hold_slack_ns,0.005805
accb_top_eco,max_delays_ns,10.8888
accb_top_eco,period_ns,0.8888
accb_top_eco,power_mw,370.805
accb_top_eco,setup_slack_ns,0.0135
accb_top_eco,synth_cells,11779
accb_top_eco,timed_endpoints,22756
accb_top_eco,wire_length_um,232746
