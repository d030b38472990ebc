set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/clock_measure.tcl
set_thread_count $thread_count

read_corner_libraries
read_db $result_dir/4_cts.odb
set ::clock_tree_built 1
read_timing_modes
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# GLOBAL ROUTE
foreach {layers adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $result_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap -skip_last_gasp
repair_timing -hold -hold_margin $route_hold_margin -skip_last_gasp
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $result_dir/5_1_congestion_repair.rpt

# RESULTS
write_db $result_dir/5_1_grt.odb

# REPORTS
estimate_parasitics -global_routing
report_clock_tree
foreach scene {slow fast scan_slow scan_fast} {
    puts "scene $scene"
    report_checks -path_delay max -corner $scene -format end -group_path_count 5
    report_checks -path_delay min -corner $scene -format end -group_path_count 5
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -sort_by_slack -group_path_count 1 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
