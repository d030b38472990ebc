set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

# One corner a session: with several corners loaded, a model takes delays of the wrong corner.
set corner $::env(VIEW_CORNER)
set corner_codes {slow SS typical TT fast FF}
if {![dict exists $corner_codes $corner]} {
    error "views: unknown corner $corner"
}
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# LIBRARIES AND LAYOUT
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _[dict get $corner_codes $corner]_] $lib]
}
read_db $result_dir/6_final.odb

# CONSTRAINTS
# The views SDC has no driving cell on the inputs, because the model would count that cell into every
# input arc and the integrating design drives the ports with cells of its own.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $result_dir/6_final.spef

# VIEWS
write_timing_model -library_name ${design_name}_$corner $view_dir/${design_name}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
    write_sdc -map_hpins $view_dir/$design_name.sdc
}
puts "views: $corner written to $view_dir"
