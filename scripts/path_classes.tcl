# Timing of a layout by path class: for each class, the endpoints that fail and those within a
# margin, the worst slack, and the worst path's logic depth, cell and wire delay, and the clock
# arrivals at its launching and capturing registers. Setup at the slow corner, hold at the fast one,
# in mode func, with propagated clocks.
#
#   ODB         database to time
#   SDC         functional constraints
#   PARASITICS  placement, global_route (the router is run again on the database) or a SPEF file
#               for the slow corner, whose fast-corner twin is named by SPEF_FAST
#   MARGIN      ps: an endpoint within this much of failing is counted as near (default 15)
#   REPORT      file for the class table
#
# Every endpoint with setup slack under 150 ps, or hold slack under 30 ps, is put in the first class
# whose rule matches its startpoint and endpoint. The script fails if any such endpoint matches no
# rule, if a class name repeats, or if the timer returns no paths at all.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/clock_measure.tcl
set_thread_count $thread_count

foreach name {ODB SDC PARASITICS REPORT} {
    if {![info exists ::env($name)]} {
        puts "path_classes: $name is not set"
        exit 1
    }
}
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 15.0}]
set setup_window 150.0
set hold_window 30.0

read_corner_libraries
read_db $::env(ODB)
set ::clock_tree_built 1
read_timing_modes
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

switch -glob -- $::env(PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        foreach {layers adjustment} $route_layer_adjustment {
            set_global_routing_layer_adjustment $layers $adjustment
        }
        global_route
        estimate_parasitics -global_routing
    }
    default {
        if {![info exists ::env(SPEF_FAST)]} {
            puts "path_classes: SPEF_FAST is not set"
            exit 1
        }
        read_spef -corner slow $::env(PARASITICS)
        read_spef -corner fast $::env(SPEF_FAST)
    }
}

# CLASSES
# {name startpoint-pattern endpoint-pattern}: glob patterns on the full names of the start and end
# pins (ports by name); * matches any. The first rule that matches both wins.
set classes {
    {"resets"                         {rst_n axi_rst_n}           *}
    {"west port registers"            {cost_*}                    *}
    {"west port outputs"              *                           {cost_*}}
    {"east port outputs"              *                           {agg_*}}
    {"east port inputs"               {agg_*}                     *}
    {"weight port"                    {wload_*}                   *}
    {"weight port outputs"            *                           {wload_*}}
    {"AXI"                            {s_axi_* axi_*}             *}
    {"AXI outputs"                    *                           {s_axi_* irq}}
    {"register file"                  *                           {u_regs.*}}
    {"register file sources"          {u_regs.*}                  *}
    {"SRAM reads into pair registers" {u_act.*u_macro/*}          {u_act.pair_select* u_act.qtr_read*}}
    {"band and final selects"         *                           {u_act.band_merge*}}
    {"activation banks"               *                           {u_act.*}}
    {"weight SRAM reads"              {u_wgt.*u_macro/*}          *}
    {"weight bus into the array"      *                           {u_mac.weight*}}
    {"weight banks"                   *                           {u_wgt.*}}
    {"window former"                  *                           {u_window.*}}
    {"multipliers"                    *                           {u_mac.product* u_mac.m1_*}}
    {"accumulator"                    *                           {u_mac.column_sum* u_mac.m2_* u_mac.accumulator* u_mac.*}}
    {"requantization"                 *                           {u_requant.*}}
    {"output stage"                   *                           {u_out.*}}
    {"sequencer"                      *                           {u_seq.*}}
    {"slab writer"                    *                           {u_writer.*}}
    {"SRAM inputs"                    *                           {*u_macro/*}}
    {"scan outputs"                   *                           {scan_out*}}
    {"reset synchronizers"            *                           {u_core_reset.* u_axi_reset.*}}
}
set names [lmap class $classes {lindex $class 0}]
if {[llength [lsort -unique $names]] != [llength $names]} {
    puts "path_classes: a class name repeats"
    exit 1
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc class_of {start end} {
    foreach class $::classes {
        lassign $class name from to
        if {[matches $start $from] && [matches $end $to]} {
            return $name
        }
    }
    return ""
}

# The clock's arrival at a register's clock pin: the late one for setup, the early one for hold.
proc clock_pin_arrival {pin corner min_max} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {$min_max eq "max" ? $late : $early}]
}

proc clock_pin_of {pin} {
    set cell [$pin instance]
    if {$cell eq "NULL" || $cell eq ""} {
        return ""
    }
    foreach other [get_pins -of_objects $cell] {
        if {[get_property $other is_register_clock]} {
            return $other
        }
    }
    return ""
}

# Depth, cell and wire delay of a path end's data path. A step between two pins of one cell is a cell
# delay, a step between cells a wire delay; the launching register's clock-to-output counts as a cell.
proc path_profile {path_end corner min_max} {
    set points [get_property $path_end points]
    set cell_delay 0.0
    set wire_delay 0.0
    set depth 0
    set previous ""
    set previous_arrival 0.0
    set start_pin [get_property [lindex $points 0] pin]
    set launch ""
    set clock_pin [clock_pin_of $start_pin]
    if {$clock_pin ne ""} {
        set launch [clock_pin_arrival $clock_pin $corner $min_max]
        if {$launch ne ""} {
            set cell_delay [expr {[get_property [lindex $points 0] arrival] - $launch}]
        }
    }
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous_arrival}]
            set same_cell [expr {[$pin instance] ne "NULL" && [$previous instance] ne "NULL"
                && [get_full_name [$pin instance]] eq [get_full_name [$previous instance]]}]
            if {$same_cell} {
                set cell_delay [expr {$cell_delay + $step}]
                incr depth
            } else {
                set wire_delay [expr {$wire_delay + $step}]
            }
        }
        set previous $pin
        set previous_arrival $arrival
    }
    set capture ""
    set end_clock_pin [clock_pin_of [get_property [lindex $points end] pin]]
    if {$end_clock_pin ne ""} {
        set capture [clock_pin_arrival $end_clock_pin $corner [expr {$min_max eq "max" ? "min" : "max"}]]
    }
    return [list $depth $cell_delay $wire_delay $launch $capture]
}

proc pin_name {pin} {
    return [get_full_name $pin]
}

proc class_table {corner min_max window} {
    set ends [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 200000 \
        -endpoint_path_count 1 -slack_max $window -sort_by_slack]
    set stats [dict create]
    set unmatched {}
    foreach path_end $ends {
        set start [pin_name [get_property $path_end startpoint]]
        set end [pin_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        set name [class_of $start $end]
        if {$name eq ""} {
            lappend unmatched "$start -> $end"
            continue
        }
        if {![dict exists $stats $name]} {
            dict set stats $name [dict create count 0 failing 0 near 0 worst $slack path $path_end start $start end $end]
        }
        dict with stats $name {
            incr count
            if {$slack < 0} {
                incr failing
            } elseif {$slack < $::margin} {
                incr near
            }
        }
    }
    if {[llength $unmatched]} {
        puts "path_classes: [llength $unmatched] endpoints match no class, such as [lindex $unmatched 0]"
        exit 1
    }
    return [list [llength $ends] $stats]
}

set report [open $::env(REPORT) w]
set total_paths 0
foreach {check corner min_max window} [list setup slow max $setup_window hold fast min $hold_window] {
    lassign [class_table $corner $min_max $window] path_count stats
    incr total_paths $path_count
    puts $report "$check at the $corner corner, mode func: $path_count endpoints with slack under $window ps, near = under $margin ps"
    puts $report [format "%-31s %6s %7s %5s %8s %5s %7s %7s %7s %7s  %s" class endpoints failing near worst depth cell wire launch capture "worst path"]
    foreach name $names {
        if {![dict exists $stats $name]} {
            continue
        }
        set entry [dict get $stats $name]
        lassign [path_profile [dict get $entry path] $corner $min_max] depth cell wire launch capture
        set launch_text [expr {$launch eq "" ? "port" : [format %.1f $launch]}]
        set capture_text [expr {$capture eq "" ? "port" : [format %.1f $capture]}]
        puts $report [format "%-31s %6d %7d %5d %8.1f %5d %7.1f %7.1f %7s %7s  %s -> %s" $name \
            [dict get $entry count] [dict get $entry failing] [dict get $entry near] [dict get $entry worst] \
            $depth $cell $wire $launch_text $capture_text [dict get $entry start] [dict get $entry end]]
    }
    set quiet [lmap name $names {expr {[dict exists $stats $name] ? [continue] : $name}}]
    puts $report "no endpoint under $window ps: [join $quiet {, }]"
    puts $report ""
}
close $report

if {$total_paths == 0} {
    puts "path_classes: the timer returned no paths"
    exit 1
}
puts "path_classes: wrote $::env(REPORT)"
