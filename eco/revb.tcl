set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set start_dir $::env(START_DIR)
set revb_dir $::env(REVB_DIR)
set revb_sdc_file $::env(REVB_SDC)
file mkdir $revb_dir

read_corner_libraries
read_db $start_dir/6_final.odb
set ::clock_tree_built 1
read_sdc -mode func_revb $revb_sdc_file
read_sdc -mode scan_shift $scan_sdc_file
define_scene scan_slow -mode scan_shift -liberty $slow_libs
define_scene scan_fast -mode scan_shift -liberty $fast_libs
set_mode func_revb
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING OF THE START
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $revb_dir/start.spef
read_spef $revb_dir/start.spef
puts "revb: revision A's layout under the revision B constraints"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# FROZEN CLOCK TREE
# No clock cell may be added, moved or resized, so every cell that drives a clock net and every clock
# net is kept from the repair.
set clock_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set_dont_touch [get_cells [[$iterm getInst] getName]]
            incr clock_cells
        }
    }
}
puts "revb: $clock_cells clock cells kept"

# CELLS OF THE START
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}
remove_fillers
set before [cell_states]

# PINS
# The aggregated-volume port moves to the east end of the south edge, inside its eastern third and east
# of the south macro band. The pins keep the order that they had along the east edge, from south to
# north becoming west to east, so that their wires do not cross.
set agg_terms {}
foreach bterm [$block getBTerms] {
    if {[string match agg_* [$bterm getName]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend agg_terms [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set agg_terms [lsort -integer -index 1 $agg_terms]
set revb_pin_pitch 0.384                ;# eight M5 tracks
set revb_pin_span_east 396.0            ;# um, centre of the easternmost pin
set revb_pin_size {0.024 0.084}         ;# as the north edge's M5 pins
set pin_count [llength $agg_terms]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set span_x0 [expr {$revb_pin_span_east - ($pin_count - 1) * $revb_pin_pitch}]
if {$span_x0 < $reserved_span_x || $span_x0 < 2.0 * $die_width / 3.0} {
    error "revb: $pin_count pins at $revb_pin_pitch um from $span_x0 um leave the reserved span"
}
set index 0
foreach term $agg_terms {
    set x [expr {$span_x0 + $index * $revb_pin_pitch}]
    place_pin -pin_name [lindex $term 0] -layer $pin_layer_vertical -location [list $x 0.0] \
        -pin_size $revb_pin_size -force_to_die_boundary
    incr index
}
puts [format "revb: %d agg_* pins on the south edge from x = %.2f to %.2f um" $pin_count $span_x0 \
    [expr {$span_x0 + ($pin_count - 1) * $revb_pin_pitch}]]

# PORT BUFFERS
# Each pin's own buffer follows it to the south edge, and the repair below buffers the long net between
# it and the output stage.
set port_cells {}
foreach term $agg_terms {
    set bterm [$block findBTerm [lindex $term 0]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} {
            error "revb: the buffer of [$bterm getName] is kept from changes"
        }
        set core [$block getCoreArea]
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {min([$box xMin], [$core xMax] - $width)}] [$core yMin]
        $inst setPlacementStatus PLACED
        lappend port_cells [$inst getName]
    }
}
puts "revb: [llength $port_cells] port cells moved to their pins"

# SPARE CELLS
# Revision B inherits revision A's spares and inserts none. Its repair may not size, buffer, move or use
# them: gates and tie cells are kept from it, and the flops, whose clocks are part of the frozen tree,
# too. All keep their places by their placement status.
set spares_kept 0
foreach inst [$block getInsts] {
    if {[string first $spare_prefix [$inst getName]] == 0} {
        set_dont_touch [get_cells [$inst getName]]
        incr spares_kept
    }
}
puts "revb: $spares_kept spare cells kept"

# REPAIR
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
# The moved nets are timed on global routes here, which read faster than their extracted wires: without
# a margin, agg_data[12] met on global routes and missed by 3.8 ps once routed.
set revb_setup_margin 20                ;# ps
repair_timing -setup -setup_margin $revb_setup_margin -skip_pin_swap -skip_last_gasp -sequence "sizeup,swap,buffer"
repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp

# PLACEMENT OF NEW, RESIZED AND MOVED CELLS
# Cells that the ECO left alone are locked, so that legalization moves only the changed ones.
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
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach term $agg_terms {
    set net [[$block findBTerm [lindex $term 0]] getNet]
    dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "revb: [llength $changed] cells added or changed, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $revb_dir/6_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
puts "revb: [detailed_route_num_drvs] violations left"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# RESULTS
write_db $revb_dir/6_final.odb
write_def $revb_dir/6_final.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[string match FILLER* $name] || $name eq $tap_cell} {
            lappend physical_masters $name
        }
    }
}
write_verilog -remove_cells $physical_masters $revb_dir/6_final.v
source $flow_dir/spare_list.tcl
write_spare_list $revb_dir/6_final_spares.txt "spare cells of revision B's final database; generated by eco/revb.tcl, not edited"

# REPORTS
drt::check_drc -output_file $revb_dir/6_final_drc.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $revb_dir/6_final.spef
read_spef $revb_dir/6_final.spef
foreach scene {slow fast scan_slow scan_fast} {
    puts "scene $scene"
    report_checks -path_delay max -corner $scene -format end -group_path_count 5
    report_checks -path_delay min -corner $scene -format end -group_path_count 5
}
report_checks -path_delay max -through [get_ports agg_*] -digits 1 -fields {fanout cap slew}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
