# ARRIVAL AT ONE PIN
# Midway between the early and the late arrival of the rising clock edge, in ps, as sign-off takes it.
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock edge reaches [get_full_name $pin] at the $corner corner"
    }
    return [expr {($early + $late) / 2.0}]
}

proc arrival_summary {pins corner} {
    set times [lmap pin $pins {clock_arrival $pin $corner}]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# SINKS
# Flop clock pins of a clock, without macros and clock gates, which are no leaves of the tree.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

proc clock_pins_of {cells} {
    set pins {}
    foreach cell $cells {
        if {[get_full_name $cell] eq ""} {
            continue
        }
        if {![get_property $cell is_sequential] || [get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Flops behind the timed ports. Test pins and resets are left out: case analysis holds the first
# and the second only clear their synchronizers.
proc port_register_pins {clock} {
    set untimed {scan_en test_mode scan_in* rst_n axi_rst_n clk axi_clk}
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {[lsearch -glob $untimed $name] < 0} {
            lappend inputs $port
        }
    }
    set cells [get_fanout -from $inputs -endpoints_only -only_cells -flat]
    set cells [concat $cells [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
    set pins {}
    set clock_pins [register_clock_pins $clock]
    foreach pin [clock_pins_of [lsort -unique $cells]] {
        if {[lsearch -exact $clock_pins $pin] >= 0} {
            lappend pins $pin
        }
    }
    return $pins
}

# SRAM LEAD
# Mean arrival of the flops that launch into a macro, less the arrival at its own clock pin.
proc sram_launch_pins {inst_name} {
    set inputs [get_pins -filter "direction == input" $inst_name/*]
    set inputs [lsearch -all -inline -not -exact $inputs [get_pins $inst_name/clk]]
    return [clock_pins_of [get_fanin -to $inputs -startpoints_only -only_cells -flat]]
}

proc sram_macros {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend names [$inst getName]
        }
    }
    return [lsort $names]
}

# REPORT
proc report_clock_tree {} {
    foreach clock {clk axi_clk} {
        set sinks [register_clock_pins $clock]
        set port_pins [port_register_pins $clock]
        foreach corner {slow fast} {
            lassign [arrival_summary $sinks $corner] low mean high
            set worst 0.0
            foreach pin $port_pins {
                set worst [expr {max($worst, abs([clock_arrival $pin $corner] - $mean))}]
            }
            puts [format "clock %s %s: %d flops, arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, %d port flops within %.1f ps of the mean" \
                $clock $corner [llength $sinks] $low $high $mean [expr {$high - $low}] [llength $port_pins] $worst]
        }
    }
    puts "SRAM clock lead (ps): macro, lead at slow, lead at fast"
    foreach name [sram_macros] {
        set launch [sram_launch_pins $name]
        set leads {}
        foreach corner {slow fast} {
            lassign [arrival_summary $launch $corner] low mean high
            lappend leads [expr {$mean - [clock_arrival [get_pins $name/clk] $corner]}]
        }
        puts [format "  %-28s %6.1f %6.1f" $name {*}$leads]
    }
}
