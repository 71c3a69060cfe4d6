name,figure,value
accb_bank,bench_cycles,27621
accb_bank,bench_drain_cycles,544
accb_bank,bench_rows_per_kcycle,912
accb_bank,cell_area_um2,7541.48
accb_bank,core_area_um2,16959.7
accb_bank,die_area_um2,17056.3
accb_bank,excepted_endpoints,0
accb_bank,exceptions,2
accb_bank,hold_slack_ns,0.000719
accb_bank,period_ns,0.8888
accb_bank,power_mw,88.5721
accb_bank,setup_slack_ns,0.0062
accb_bank,synth_cells,38103
accb_bank,timed_endpoints,50102
accb_bank,wire_length_um,427315
accb_drain,bench_cycles,27621
accb_drain,bench_drain_cycles,544
accb_drain,bench_rows_per_kcycle,912
accb_drain,cell_area_um2,4834.26
accb_drain,core_area_um2,7584.22
accb_drain,die_area_um2,7608.69
accb_drain,excepted_endpoints,0
accb_drain,exceptions,2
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
accb_top,cell_area_um2,2935.29
accb_top,core_area_um2,98590
accb_top,die_area_um2,98724.1
accb_top,excepted_endpoints,1308
accb_top,exceptions,20
accb_top,hold_slack_ns,0.00337
accb_top,max_delays_ns,10.8888
accb_top,period_ns,0.8888
accb_top,power_mw,370.56
accb_top,setup_slack_ns,0.014029
accb_top,synth_cells,11911
accb_top,timed_endpoints,22756
accb_top,wire_length_um,227369
