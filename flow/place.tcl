set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

read_libraries
read_db $result_dir/2_floorplan.odb
read_sdc $sdc_file
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# SPARE CELLS
source $flow_dir/spares.tcl
global_connect

write_db $result_dir/3_1_global.odb
write_def $result_dir/3_1_global.def

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# TIMING REPAIR
# Repair at placement sizes and buffers the paths that placement stretched,
# with margin for the clock tree and routing still to come.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -skip_pin_swap

# Timing repair takes apart the scan_en tree, which case analysis leaves
# untimed, so the electrical repair runs again with a fanout limit to
# rebuild it.
set_max_fanout $scan_enable_fanout [current_design]
repair_design -case_ports

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# RESULTS
write_db $result_dir/3_place.odb
write_def $result_dir/3_place.def
write_verilog $result_dir/3_place.v

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -sort_by_slack -group_path_count 1 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CONSTRAINT CHECK
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
    puts "place: the constraints leave endpoints or clock pins untimed"
    exit 1
}
