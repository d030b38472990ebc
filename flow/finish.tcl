set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/clock_measure.tcl
set_thread_count $thread_count

read_corner_libraries
read_db $result_dir/5_2_eco.odb
set ::clock_tree_built 1
read_timing_modes
source $rc_file

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# RESULTS
# Extraction drops the router's patches, so the database and DEF are written first.
write_db $result_dir/6_final.odb
write_def $result_dir/6_final.def

# Fill and taps carry no logic, so the netlist leaves them out.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[string match FILLER* $name] || $name eq $tap_cell} {
            lappend physical_masters $name
        }
    }
}
write_verilog -remove_cells $physical_masters $result_dir/6_final.v

# REPORTS
drt::check_drc -output_file $result_dir/6_final_drc.rpt
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/6_final.spef
read_spef $result_dir/6_final.spef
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
