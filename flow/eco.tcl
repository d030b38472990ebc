set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/clock_measure.tcl
set_thread_count $thread_count

read_corner_libraries
read_db $result_dir/5_route.odb
set ::clock_tree_built 1
read_timing_modes
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES
# The same extraction rules as sign-off, so that the repair sees what sign-off will.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/5_route.spef
read_spef $result_dir/5_route.spef
puts "eco: before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# HOLD BUFFERS ON SETUP-CRITICAL PATHS
# Where the settings give a setup target for it (eco_trim_setup_target), hold buffers that extracted
# timing shows to be more than a path needs come out first (flow/hold_trim.tcl).
set trimmed_nets [dict create]
if {[info exists eco_trim_setup_target]} {
    source $flow_dir/hold_trim.tcl
}

# CELLS BEFORE THE REPAIR
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}
set before [cell_states]

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp

# PLACEMENT OF NEW AND RESIZED CELLS
# Cells that the repair left alone are locked, so that legalization moves only the changed ones.
set after [cell_states]
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# WIRES OF TOUCHED NETS
# A net whose pins were added, resized or moved loses its wires, and the routers lay it again.
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
# The hold trim joined nets: the one that is left takes the other's pins.
foreach name [dict keys $trimmed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $changed] cells added or changed, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $result_dir/5_2_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
puts "eco: [detailed_route_num_drvs] violations left"

# RESULTS
write_db $result_dir/5_2_eco.odb

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/5_2_eco.spef
read_spef $result_dir/5_2_eco.spef
puts "eco: after repair"
report_clock_tree
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
