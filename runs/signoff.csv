name,figure,value
pisanite_cva,bench_row_cycles,61873
pisanite_cva,cell_area_um2,8706.91
pisanite_cva,core_area_um2,107405
pisanite_cva,die_area_um2,110313
pisanite_cva,excepted_endpoints,18
pisanite_cva,exceptions,8
pisanite_cva,hold_slack_ns,0.013204
pisanite_cva,max_delays_ns,2.727
pisanite_cva,period_ns,0.909
pisanite_cva,power_mw,184.578
pisanite_cva,setup_slack_ns,0.023004
pisanite_cva,synth_cells,44928
pisanite_cva,timed_endpoints,70109
pisanite_cva,wire_length_um,1.0483e+06
