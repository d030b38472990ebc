set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

read_corner_libraries
read_db $result_dir/5_1_grt.odb
set ::clock_tree_built 1
read_timing_modes
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc $result_dir/5_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# RESULTS
write_db $result_dir/5_route.odb

# REPORTS
puts "route: [detailed_route_num_drvs] violations left"
