set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl
set_thread_count 4

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/4_cts.odb"}]
set port_spread_limit 30.0              ;# ps from the clock's mean arrival

# LIBRARIES AT SS AND FF
read_corner_libraries
set corners {slow fast}

# DESIGN WITH THE BUILT TREE
read_db $odb_file
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
estimate_parasitics -placement

set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

# Midway between the early and late arrival of the rising edge, in ps.
proc arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at [get_full_name $pin] in $corner: $text"
    }
    return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# SINKS BY CLOCK
# Clock gates are latches and drop out here. SRAM clock pins hang on a
# branch of their own, so they are kept apart from the registers.
set block [ord::get_db_block]
set clock_names {}
foreach clock [all_clocks] {
    lappend clock_names [get_name $clock]
}
foreach clock_name $clock_names {
    set flop_pins($clock_name) [dict create]
    set macro_pins($clock_name) [dict create]
    foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
        set name [get_full_name [$pin instance]]
        if {[[[$block findInst $name] getMaster] isBlock]} {
            dict set macro_pins($clock_name) $name $pin
        } else {
            dict set flop_pins($clock_name) $name $pin
        }
    }
    puts "$clock_name: [dict size $flop_pins($clock_name)] registers, [dict size $macro_pins($clock_name)] SRAM clock pins"
    if {[dict size $flop_pins($clock_name)] == 0} {
        fail "$clock_name has no registers"
        continue
    }

    # A clock port that still drives anything but a buffer or an inverter has no tree.
    set source_name [get_full_name [lindex [get_property [get_clocks $clock_name] sources] 0]]
    set direct_sinks 0
    foreach iterm [[[$block findBTerm $source_name] getNet] getITerms] {
        set instance [get_cells [[$iterm getInst] getName]]
        if {![get_property $instance is_buffer] && ![get_property $instance is_inverter]} {
            incr direct_sinks
        }
    }
    if {$direct_sinks > 0} {
        fail "$clock_name drives $direct_sinks cells other than buffers from its port, so no tree is built"
    }
}
if {[llength $failures] > 0} {
    puts "CLOCK REPORT FAIL: [llength $failures] failures"
    exit 1
}

# INSERTION DELAY AND SKEW
puts ""
puts [format "%-8s %-6s %9s %9s %9s %9s %9s" clock corner registers min mean max skew]
foreach clock_name $clock_names {
    foreach corner $corners {
        set times {}
        dict for {name pin} $flop_pins($clock_name) {
            set time [arrival $pin $clock_name $corner]
            dict set arrivals($clock_name,$corner) $name $time
            lappend times $time
        }
        lassign [summary $times] least mean most
        set mean_arrival($clock_name,$corner) $mean
        puts [format "%-8s %-6s %9d %9.1f %9.1f %9.1f %9.1f" $clock_name $corner [llength $times] \
            $least $mean $most [expr {$most - $least}]]
    }
}

# REGISTERS ON PORT PATHS
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
    dict set async_pins [get_full_name $pin] 1
}

set port_registers [dict create]
foreach path_end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[dict exists $async_pins [get_full_name $pin]]} {
        continue
    }
    dict set port_registers [get_full_name [$pin instance]] 1
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set pin [get_property $path_end startpoint]
    if {[get_property $pin is_port]} {
        continue
    }
    dict set port_registers [get_full_name [$pin instance]] 1
}

puts ""
puts [format "%-8s %-6s %9s %9s %9s %9s" clock corner registers early late over]
foreach clock_name $clock_names {
    set members {}
    foreach name [dict keys $port_registers] {
        if {[dict exists $flop_pins($clock_name) $name]} {
            lappend members $name
        } elseif {[dict exists $macro_pins($clock_name) $name]} {
            fail "SRAM [dict get $macro_pins($clock_name) $name] sits on a port path of $clock_name"
        }
    }
    if {[llength $members] == 0} {
        fail "no registers found on port paths of $clock_name"
        continue
    }
    foreach corner $corners {
        set mean $mean_arrival($clock_name,$corner)
        set earliest 0.0
        set latest 0.0
        set over {}
        foreach name $members {
            set offset [expr {[dict get $arrivals($clock_name,$corner) $name] - $mean}]
            set earliest [expr {min($earliest, $offset)}]
            set latest [expr {max($latest, $offset)}]
            if {abs($offset) > $port_spread_limit} {
                lappend over [list $name $offset [expr {abs($offset)}]]
            }
        }
        puts [format "%-8s %-6s %9d %+9.1f %+9.1f %9d" $clock_name $corner [llength $members] \
            $earliest $latest [llength $over]]
        foreach item [lrange [lsort -real -decreasing -index 2 $over] 0 4] {
            puts [format "    %-60s %+7.1f" [lindex $item 0] [lindex $item 1]]
        }
        if {[llength $over] > 0} {
            fail "$clock_name at $corner: [llength $over] port registers beyond $port_spread_limit ps of the mean"
        }
    }
}

# SRAM CLOCK LEAD
# Lead is the arrival at a flop that drives an SRAM input less the arrival
# at the SRAM's clock pin. The mean over the drivers must meet the planned
# lead at FF, and no driver may be clocked ahead of the SRAM at any corner.
puts ""
puts [format "%-26s %-6s %7s %8s %10s %10s %10s" SRAM corner drivers clock "least lead" "mean lead" "most lead"]
foreach clock_name $clock_names {
    dict for {macro_name clock_pin} $macro_pins($clock_name) {
        set macro [get_cells $macro_name]
        set data_pins {}
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            if {![get_property $pin is_register_clock]} {
                lappend data_pins $pin
            }
        }
        set drivers [dict create]
        foreach path_end [find_timing_paths -to $data_pins -path_delay max -group_path_count 1000000 \
                              -endpoint_path_count 100 -unique_paths_to_endpoint] {
            set driver [get_full_name [[get_property $path_end startpoint] instance]]
            if {[dict exists $flop_pins($clock_name) $driver]} {
                dict set drivers $driver 1
            }
        }
        if {[dict size $drivers] == 0} {
            fail "$macro_name has no flops of $clock_name at its inputs"
            continue
        }
        foreach corner $corners {
            set macro_arrival [arrival $clock_pin $clock_name $corner]
            set leads {}
            foreach driver [dict keys $drivers] {
                lappend leads [expr {[dict get $arrivals($clock_name,$corner) $driver] - $macro_arrival}]
            }
            lassign [summary $leads] least mean most
            puts [format "%-26s %-6s %7d %8.1f %10.1f %10.1f %10.1f" $macro_name $corner [dict size $drivers] \
                $macro_arrival $least $mean $most]
            if {$least < 0.0} {
                fail "$macro_name at $corner: clock pin trails a driving flop by [format %.1f [expr {-$least}]] ps"
            }
            if {$corner eq "fast" && abs($mean - $sram_clock_lead) > $sram_lead_tolerance} {
                fail "$macro_name at fast: mean lead [format %.1f $mean] ps, planned $sram_clock_lead ps within $sram_lead_tolerance ps"
            }
        }
    }
}

# VERDICT
puts ""
if {[llength $failures] > 0} {
    puts "CLOCK REPORT FAIL: [llength $failures] failures"
    exit 1
}
puts "CLOCK REPORT PASS"
