name,figure,value
txeq,bench_max_latency_cycles,7
txeq,bench_report_interval_cycles,36
txeq,bench_symbols_per_cycle,640
txeq,cell_area_um2,5852.37
txeq,core_area_um2,97105.5
txeq,die_area_um2,98298.6
txeq,excepted_endpoints,0
txeq,exceptions,2
txeq,hold_slack_ns,0.009967
txeq,period_ns,0.941
txeq,power_mw,241.34
txeq,setup_slack_ns,0.037588
txeq,synth_cells,16631
txeq,timed_endpoints,37456
txeq,wire_length_um,804401
txeq_eco1,bench_max_latency_cycles,7
txeq_eco1,bench_report_interval_cycles,36
txeq_eco1,bench_symbols_per_cycle,640
txeq_eco1,cell_area_um2,5922.48
txeq_eco1,core_area_um2,97105.5
txeq_eco1,die_area_um2,98298.6
txeq_eco1,excepted_endpoints,0
txeq_eco1,exceptions,2
txeq_eco1,hold_slack_ns,0.011456
txeq_eco1,period_ns,0.941
txeq_eco1,power_mw,241.749
txeq_eco1,setup_slack_ns,0.025118
txeq_eco1,synth_cells,17056
txeq_eco1,timed_endpoints,37768
txeq_eco1,wire_length_um,826729
txeq_g34,bench_max_latency_cycles,7
txeq_g34,bench_report_interval_cycles,36
txeq_g34,bench_symbols_per_cycle,640
txeq_g34,cell_area_um2,5855.66
txeq_g34,core_area_um2,97105.5
txeq_g34,die_area_um2,98298.6
txeq_g34,excepted_endpoints,0
txeq_g34,exceptions,2
txeq_g34,hold_slack_ns,0.006514
txeq_g34,period_ns,0.882
txeq_g34,power_mw,255.737
txeq_g34,setup_slack_ns,0.05808
txeq_g34,synth_cells,17015
txeq_g34,timed_endpoints,37768
txeq_g34,wire_length_um,815810
txeq_tile,bench_cycles,6056
txeq_tile,cell_area_um2,3566.02
txeq_tile,core_area_um2,5615.34
txeq_tile,die_area_um2,5643.92
txeq_tile,excepted_endpoints,0
txeq_tile,exceptions,2
txeq_tile,hold_slack_ns,0.010714
txeq_tile,period_ns,0.941
txeq_tile,power_mw,20.8987
txeq_tile,setup_slack_ns,0.041707
txeq_tile,synth_cells,21793
txeq_tile,timed_endpoints,12156
txeq_tile,wire_length_um,224039
txeq_tile_g34,bench_cycles,6056
txeq_tile_g34,cell_area_um2,3551.92
txeq_tile_g34,core_area_um2,5615.34
txeq_tile_g34,die_area_um2,5643.92
txeq_tile_g34,excepted_endpoints,0
txeq_tile_g34,exceptions,2
txeq_tile_g34,hold_slack_ns,0.010504
txeq_tile_g34,period_ns,0.882
txeq_tile_g34,power_mw,22.0737
txeq_tile_g34,setup_slack_ns,0.046316
txeq_tile_g34,synth_cells,22051
txeq_tile_g34,timed_endpoints,12156
txeq_tile_g34,wire_length_um,216696
