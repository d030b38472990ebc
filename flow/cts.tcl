set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/clock_measure.tcl
set_thread_count $thread_count

read_corner_libraries
read_db $result_dir/3_place.odb
read_timing_modes
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS
# Sign-off wants a buffer between every input and the logic behind it. Repair at placement buffers only
# the ports whose paths needed it, so every other input gets a buffer beside its pin here.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set bare 0
    set nearest ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            set bare 1
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x / double($dbu) - [lindex $location 0]) + abs($y / double($dbu) - [lindex $location 1])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    # Where the settings give a reach (port_buffer_reach, um), a port whose buffers all stand farther
    # from its pin gets one beside the pin too, so that no long wire hangs on the pin.
    if {[info exists port_buffer_reach] && $nearest ne "" && $nearest > $port_buffer_reach} {
        set bare 1
    }
    if {!$bare} {
        continue
    }
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -location $location \
        -buffer_name port_buffer -net_name port_buffer
    incr port_buffers
}

# Outputs too must leave the tile through a buffer, and synthesis drives some straight from a gate or
# a flop, so each such output gets a buffer beside its pin.
set output_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -location $location \
        -buffer_name port_buffer -net_name port_buffer
    incr output_buffers
}
detailed_placement
puts "cts: $port_buffers input ports and $output_buffers output ports buffered"

# SRAM CLOCK PINS
# The tree builder would balance the macros with the flops. Their clock pins come off the net now and
# get an earlier branch of their own once the register tree stands.
set sram_names [sram_macros]
foreach name $sram_names {
    set iterm [[$block findInst $name] findITerm clk]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "clk"} {
        error "cts: $name/clk is not on the clk net"
    }
    $iterm disconnect
}

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr $clock_ndr_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM BRANCH
# The macros get a balanced tree of their own, tapped from the clock port net ahead of the root buffer
# of the register tree. Delay buffers at its root then bring the mean lead of the clock pins over the
# flops that launch into them down to the lead.
set port_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach name $sram_names {
    [[$block findInst $name] findITerm clk] connect $port_net
    lappend sram_clock_pins [get_pins $name/clk]
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set sram_root_location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMin] / double($dbu) - 4.0}]]
set sram_root [insert_buffer -buffer_cell $clock_root_buffer -load_pins $sram_clock_pins \
    -location $sram_root_location -buffer_name sram_clock_root -net_name sram_clock]
set sram_net [[[$block findInst [get_full_name $sram_root]] findITerm Y] getNet]
clock_tree_synthesis -clk_nets [get_nets [$sram_net getName]] -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -apply_ndr $clock_ndr_levels
estimate_parasitics -placement

set launch_means [dict create]
foreach name $sram_names {
    lassign [arrival_summary [sram_launch_pins $name] fast] low mean high
    dict set launch_means $name $mean
}

proc sram_leads {} {
    set leads [dict create]
    dict for {name mean} $::launch_means {
        dict set leads $name [expr {$mean - [clock_arrival [get_pins $name/clk] fast]}]
    }
    return $leads
}

set sram_delays {}
set step 0.0
while 1 {
    set leads [dict values [sram_leads]]
    set mean_lead [expr {[tcl::mathop::+ {*}$leads] / double([llength $leads])}]
    if {[llength $sram_delays]} {
        set step [expr {$last_lead - $mean_lead}]
    }
    if {$mean_lead - $sram_clock_lead <= $step / 2.0} {
        break
    }
    if {[llength $sram_delays] >= 20} {
        error "cts: SRAM clock lead still [format %.1f $mean_lead] ps after 20 delay buffers"
    }
    set last_lead $mean_lead
    lappend sram_delays [insert_buffer -buffer_cell $sram_delay_buffer -load_pins [get_pins [get_full_name $sram_root]/A] \
        -location $sram_root_location -buffer_name sram_clock_delay -net_name sram_clock_delay]
    estimate_parasitics -placement
}

# The loop stops up to one and a half steps below the lead. Take the last delay buffer out again when
# the mean lead was nearer the target without it.
if {[llength $sram_delays] && abs($mean_lead - $sram_clock_lead) > abs($last_lead - $sram_clock_lead)} {
    set last_delay [get_full_name [lindex $sram_delays end]]
    if {[$block findInst $last_delay] eq "NULL"} {
        error "cts: SRAM delay buffer $last_delay not found"
    }
    remove_buffers $last_delay
    set sram_delays [lrange $sram_delays 0 end-1]
    estimate_parasitics -placement
    set leads [dict values [sram_leads]]
    set mean_lead [expr {[tcl::mathop::+ {*}$leads] / double([llength $leads])}]
}
puts [format "cts: %d delay buffers on the SRAM branch, mean lead %.1f ps at the fast corner" \
    [llength $sram_delays] $mean_lead]

# REGISTER TREE DELAY
# Where the register tree comes out faster than the SRAM branch, so that the mean lead falls short of
# the plan, delay buffers go ahead of the register tree's root instead, each raising every flop's
# arrival, until the mean lead is within half a buffer's step of the plan.
proc update_launch_means {} {
    foreach name $::sram_names {
        lassign [arrival_summary [sram_launch_pins $name] fast] low mean high
        dict set ::launch_means $name $mean
    }
}
proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set register_delays {}
if {[llength $sram_delays] == 0 && $mean_lead < $sram_clock_lead} {
    set register_root {}
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [$inst getName] ne [get_full_name $sram_root]} {
            lappend register_root $inst
        }
    }
    if {[llength $register_root] != 1} {
        error "cts: the clock port net feeds [llength $register_root] cells besides the SRAM branch"
    }
    set register_root [lindex $register_root 0]
    set root_input {}
    foreach iterm [$register_root getITerms] {
        if {[$iterm isInputSignal]} {
            lappend root_input [get_pins [$register_root getName]/[[$iterm getMTerm] getName]]
        }
    }
    set step 0.0
    while 1 {
        if {[llength $register_delays]} {
            set step [expr {$mean_lead - $last_lead}]
        }
        if {$sram_clock_lead - $mean_lead <= $step / 2.0} {
            break
        }
        if {[llength $register_delays] >= 20} {
            error "cts: SRAM clock lead still [format %.1f $mean_lead] ps after 20 register tree delay buffers"
        }
        set last_lead $mean_lead
        lappend register_delays [insert_buffer -buffer_cell $sram_delay_buffer -load_pins $root_input \
            -location $sram_root_location -buffer_name register_clock_delay -net_name register_clock_delay]
        estimate_parasitics -placement
        update_launch_means
        set leads [dict values [sram_leads]]
        set mean_lead [mean_of $leads]
    }
    if {[llength $register_delays] && abs($mean_lead - $sram_clock_lead) > abs($last_lead - $sram_clock_lead)} {
        set last_delay [get_full_name [lindex $register_delays end]]
        if {[$block findInst $last_delay] eq "NULL"} {
            error "cts: register tree delay buffer $last_delay not found"
        }
        remove_buffers $last_delay
        set register_delays [lrange $register_delays 0 end-1]
        estimate_parasitics -placement
        update_launch_means
        set leads [dict values [sram_leads]]
        set mean_lead [mean_of $leads]
    }
}
set low_lead [tcl::mathfunc::min {*}$leads]
set high_lead [tcl::mathfunc::max {*}$leads]
puts [format "cts: %d delay buffers ahead of the register tree, lead %.1f to %.1f ps (mean %.1f) at the fast corner" \
    [llength $register_delays] $low_lead $high_lead $mean_lead]
if {$low_lead < $sram_clock_lead - $sram_lead_tolerance || $high_lead > $sram_clock_lead + $sram_lead_tolerance} {
    error "cts: an SRAM clock lead is more than $sram_lead_tolerance ps from $sram_clock_lead ps"
}
foreach cell [concat [list $sram_root] $sram_delays $register_delays] {
    set_dont_touch $cell
}

# AXI CLOCK DELAY
# axi_clk and clk are edge-aligned at their sources, so the small axi_clk tree gets a chain of buffers
# at its root until its mean arrival meets that of clk at the slow corner.
set clk_sinks [register_clock_pins clk]
set axi_sinks [register_clock_pins axi_clk]
lassign [arrival_summary $clk_sinks slow] low clk_mean high
set axi_port_net [[$block findBTerm axi_clk] getNet]
set port_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set port_location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMin] / double($dbu) - 6.0}]]
set axi_delays {}
set step 0.0
while 1 {
    lassign [arrival_summary $axi_sinks slow] low axi_mean high
    if {[llength $axi_delays]} {
        set step [expr {$axi_mean - $last_mean}]
    }
    set gap [expr {$clk_mean - $axi_mean}]
    if {$gap <= $step / 2.0} {
        break
    }
    if {[llength $axi_delays] >= 20} {
        error "cts: axi_clk still [format %.1f $gap] ps early after 20 delay buffers"
    }
    set last_mean $axi_mean
    lappend axi_delays [insert_buffer -buffer_cell $axi_delay_buffer -net [get_nets [$axi_port_net getName]] \
        -location $port_location -buffer_name axi_clock_delay -net_name axi_clock_delay]
    estimate_parasitics -placement
}
foreach buffer $axi_delays {
    set_dont_touch $buffer
}
puts [format "cts: %d delay buffers on axi_clk, %.1f ps from the mean arrival of clk at the slow corner" \
    [llength $axi_delays] $gap]

# TIMING WITH THE BUILT TREE
# Port delays count from the mean arrival at the flops, which exists only now.
set ::clock_tree_built 1
read_timing_modes
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $cts_setup_margin -skip_pin_swap -skip_last_gasp
repair_timing -hold -hold_margin $cts_hold_margin -skip_last_gasp

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# RESULTS
write_db $result_dir/4_cts.odb
write_def $result_dir/4_cts.def

# REPORTS
estimate_parasitics -placement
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
