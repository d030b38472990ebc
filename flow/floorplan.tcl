set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

read_libraries
read_verilog $netlist_file
link_design $design_name
read_sdc $sdc_file
source $rc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO BANDS
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp $macro_pattern [$inst getName] -> unit bank]} {
        error "macro [$inst getName] does not match the bank naming"
    }
    dict set macros $bank $inst
}

proc macro_width {inst} {
    return [expr {[[$inst getMaster] getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

set north_band_width 0.0
foreach pair [concat $north_pairs $south_pairs] {
    foreach bank $pair {
        if {![dict exists $macros $bank]} {
            error "macro $bank not found in the netlist"
        }
    }
}
foreach pair $north_pairs {
    set north_band_width [expr {$north_band_width + $macro_channel + 2 * $site_width \
        + [macro_width [dict get $macros [lindex $pair 0]]] + [macro_width [dict get $macros [lindex $pair 1]]]}]
}
if {[dict size $macros] != [llength [concat {*}$north_pairs {*}$south_pairs]]} {
    error "netlist has [dict size $macros] macros, the floorplan places [llength [concat {*}$north_pairs {*}$south_pairs]]"
}
if {$core_width < $north_band_width} {
    error "the frozen core is [format %.3f $core_width] um wide, the north band needs [format %.3f $north_band_width] um"
}

# FROZEN OUTLINE
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO BANDS
set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

proc place_band {pairs y} {
    set x $::core_left
    foreach pair $pairs {
        lassign $pair left right
        set left_inst [dict get $::macros $left]
        set right_inst [dict get $::macros $right]

        # The macros obstruct M1 to M4 over their whole outline, so neighbouring pairs stand the
        # wide-metal spacing apart. Closer, the router's checker flags their obstructions and supply pins.
        if {$x > $::core_left} {
            set x [expr {$x + $::macro_gap}]
        }
        place_macro -macro_name [$left_inst getName] -location [list $x $y] -orientation MY -exact
        set x [expr {$x + [macro_width $left_inst] + $::macro_channel}]
        set x [expr {$::core_left + floor(($x - $::core_left) / $::site_width + 1e-9) * $::site_width}]
        place_macro -macro_name [$right_inst getName] -location [list $x $y] -orientation R0 -exact
        set x [expr {$x + [macro_width $right_inst]}]
        $left_inst setPlacementStatus FIRM
        $right_inst setPlacementStatus FIRM

        # The placer packs the channels with bank select logic and the router then overflows at the
        # pin edges. A soft blockage keeps global placement out and leaves the rows to repair buffers.
        set left_box [$left_inst getBBox]
        set right_box [$right_inst getBBox]
        set blockage [odb::dbBlockage_create [$left_inst getBlock] [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]]
        $blockage setSoft
    }
    return $x
}

set north_end [place_band $north_pairs [expr {$core_top - $macro_height}]]
set south_end [place_band $south_pairs $core_bottom]
puts [format "floorplan: north band ends at x = %.2f um, south band at x = %.2f um" $north_end $south_end]
if {$south_end > $reserved_span_x} {
    error "south band reaches x = $south_end um, past the reserved span at $reserved_span_x um"
}

# PINS
proc channel_span {pair} {
    set left_inst [dict get $::macros [lindex $pair 0]]
    set right_inst [dict get $::macros [lindex $pair 1]]
    set dbu [[$left_inst getBlock] getDbUnitsPerMicron]
    set x0 [expr {[[$left_inst getBBox] xMax] / double($dbu) + 1.0}]
    set x1 [expr {[[$right_inst getBBox] xMin] / double($dbu) - 1.0}]
    return [list $x0 $x1]
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

set pin_pitch [expr {$pin_spacing_tracks * 0.048}]
set middle_y [expr {$die_height / 2.0}]

set cost_pins [port_names $west_middle_pins]
set cost_half [expr {[llength $cost_pins] * $pin_pitch}]
set cost_low [expr {$middle_y - $cost_half}]
set_io_pin_constraint -pin_names $cost_pins -region left:$cost_low-[expr {$middle_y + $cost_half}]

set test_pins [port_names $west_lower_pins]
set test_high [expr {$cost_low - 2.0}]
set test_low [expr {$test_high - 2 * [llength $test_pins] * $pin_pitch}]
set_io_pin_constraint -pin_names $test_pins -region left:$test_low-$test_high

set agg_pins [port_names $east_middle_pins]
set agg_half [expr {[llength $agg_pins] * $pin_pitch}]
set_io_pin_constraint -pin_names $agg_pins -region right:[expr {$middle_y - $agg_half}]-[expr {$middle_y + $agg_half}]

foreach {channel patterns} $north_channel_pins {
    lassign [channel_span [lindex $north_pairs $channel]] x0 x1
    set_io_pin_constraint -pin_names [port_names $patterns] -region top:$x0-$x1
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
source $flow_dir/scan_swap.tcl

# POWER GRID
source $flow_dir/pdn.tcl

# RESULTS
write_db $result_dir/2_floorplan.odb
write_def $result_dir/2_floorplan.def
