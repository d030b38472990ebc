name,figure,value
pisanite_cva,bench_row_cycles,61873
pisanite_cva,cell_area_um2,8737.34
pisanite_cva,core_area_um2,107390
pisanite_cva,die_area_um2,110298
pisanite_cva,excepted_endpoints,14
pisanite_cva,exceptions,8
pisanite_cva,hold_slack_ns,0.013709
pisanite_cva,max_delays_ns,2.727
pisanite_cva,period_ns,0.909
pisanite_cva,power_mw,184.497
pisanite_cva,setup_slack_ns,0.021342
pisanite_cva,synth_cells,44635
pisanite_cva,timed_endpoints,70115
pisanite_cva,wire_length_um,1.06423e+06
pisanite_cva_revb,bench_row_cycles,61873
pisanite_cva_revb,cell_area_um2,8752.93
pisanite_cva_revb,core_area_um2,107390
pisanite_cva_revb,die_area_um2,110298
pisanite_cva_revb,eco_changed_pct,0.421182
pisanite_cva_revb,excepted_endpoints,14
pisanite_cva_revb,exceptions,8
pisanite_cva_revb,hold_slack_ns,0.01371
pisanite_cva_revb,max_delays_ns,2.727
pisanite_cva_revb,period_ns,0.909
pisanite_cva_revb,power_mw,184.531
pisanite_cva_revb,setup_slack_ns,0.019824
pisanite_cva_revb,synth_cells,44635
pisanite_cva_revb,timed_endpoints,70115
pisanite_cva_revb,wire_length_um,1.07464e+06
