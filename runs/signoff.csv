name,figure,value
pisanite_cva,bench_row_cycles,61873
pisanite_cva,cell_area_um2,8993.22
pisanite_cva,core_area_um2,107390
pisanite_cva,die_area_um2,110298
pisanite_cva,excepted_endpoints,12
pisanite_cva,exceptions,8
pisanite_cva,hold_slack_ns,0.013482
pisanite_cva,max_delays_ns,2.727
pisanite_cva,period_ns,0.909
pisanite_cva,power_mw,185.079
pisanite_cva,setup_slack_ns,0.025905
pisanite_cva,synth_cells,46004
pisanite_cva,timed_endpoints,70114
pisanite_cva,wire_length_um,1.06214e+06
pisanite_cva_1200,bench_row_cycles,61873
pisanite_cva_1200,cell_area_um2,8982.5
pisanite_cva_1200,core_area_um2,107390
pisanite_cva_1200,die_area_um2,110298
pisanite_cva_1200,excepted_endpoints,12
pisanite_cva_1200,exceptions,8
pisanite_cva_1200,hold_slack_ns,0.012009
pisanite_cva_1200,max_delays_ns,2.499
pisanite_cva_1200,period_ns,0.833
pisanite_cva_1200,power_mw,202.484
pisanite_cva_1200,setup_slack_ns,0.023807
pisanite_cva_1200,synth_cells,45571
pisanite_cva_1200,timed_endpoints,70114
pisanite_cva_1200,wire_length_um,1.07343e+06
pisanite_cva_a1,bench_row_cycles,61873
pisanite_cva_a1,cell_area_um2,8993.22
pisanite_cva_a1,core_area_um2,107390
pisanite_cva_a1,die_area_um2,110298
pisanite_cva_a1,eco_cells_changed,0
pisanite_cva_a1,excepted_endpoints,12
pisanite_cva_a1,exceptions,8
pisanite_cva_a1,hold_slack_ns,0.013466
pisanite_cva_a1,max_delays_ns,2.727
pisanite_cva_a1,period_ns,0.909
pisanite_cva_a1,power_mw,185.08
pisanite_cva_a1,setup_slack_ns,0.026359
pisanite_cva_a1,synth_cells,46061
pisanite_cva_a1,timed_endpoints,70114
pisanite_cva_a1,wire_length_um,1.0628e+06
pisanite_cva_b1,bench_row_cycles,61873
pisanite_cva_b1,cell_area_um2,9002.87
pisanite_cva_b1,core_area_um2,107390
pisanite_cva_b1,die_area_um2,110298
pisanite_cva_b1,eco_cells_changed,0
pisanite_cva_b1,excepted_endpoints,12
pisanite_cva_b1,exceptions,8
pisanite_cva_b1,hold_slack_ns,0.013477
pisanite_cva_b1,max_delays_ns,2.727
pisanite_cva_b1,period_ns,0.909
pisanite_cva_b1,power_mw,185.088
pisanite_cva_b1,setup_slack_ns,0.027404
pisanite_cva_b1,synth_cells,46061
pisanite_cva_b1,timed_endpoints,70114
pisanite_cva_b1,wire_length_um,1.0712e+06
pisanite_cva_revb,bench_row_cycles,61873
pisanite_cva_revb,cell_area_um2,9002.87
pisanite_cva_revb,core_area_um2,107390
pisanite_cva_revb,die_area_um2,110298
pisanite_cva_revb,eco_changed_pct,0.303197
pisanite_cva_revb,excepted_endpoints,12
pisanite_cva_revb,exceptions,8
pisanite_cva_revb,hold_slack_ns,0.013489
pisanite_cva_revb,max_delays_ns,2.727
pisanite_cva_revb,period_ns,0.909
pisanite_cva_revb,power_mw,185.087
pisanite_cva_revb,setup_slack_ns,0.023136
pisanite_cva_revb,synth_cells,46004
pisanite_cva_revb,timed_endpoints,70114
pisanite_cva_revb,wire_length_um,1.07055e+06
