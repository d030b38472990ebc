set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl

set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$result_dir/3_place.def"}]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {ok message} {
    if {$ok} {
        puts "PASS  $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# UTILIZATION
proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set area [master_area [$inst getMaster]]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    }
    set placed_area [expr {$placed_area + $area}]
}

# The starting figure counts the cells of the synthesized netlist, before taps, scan flops and repair.
set netlist_area 0.0
set netlist_cells 0
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> cell_name]} {
        set master [$db findMaster $cell_name]
        if {$master ne "NULL" && ![$master isBlock]} {
            set netlist_area [expr {$netlist_area + [master_area $master]}]
            incr netlist_cells
        }
    }
}
close $netlist
set start_utilization [expr {($netlist_area + $macro_area) / $core_area}]
check [expr {$netlist_cells > 0 && abs($start_utilization - $core_utilization) <= 0.01}] \
    [format "starting utilization %.1f%% (%d netlist cells, %.0f um2), target %.0f%%" \
        [expr {100 * $start_utilization}] $netlist_cells $netlist_area [expr {100 * $core_utilization}]]
puts [format "INFO  placed utilization %.1f%% (cells, taps and macros over the core)" [expr {100 * $placed_area / $core_area}]]
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
    if {[string first $spare_prefix [$inst getName]] == 0} {
        set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
        incr spare_count
    }
}
puts [format "INFO  starting utilization with the %d spare and tie cells (%.1f um2): %.2f%%, against %.2f%% without" \
    $spare_count $spare_area [expr {100 * ($netlist_area + $macro_area + $spare_area) / $core_area}] \
    [expr {100 * $start_utilization}]]

# MACROS
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp $macro_pattern [$inst getName] -> unit bank]} {
        dict set macros $bank $inst
    } else {
        check 0 "macro [$inst getName] matches no bank name"
    }
}
set expected [concat {*}$north_pairs {*}$south_pairs]
check [expr {[dict size $macros] == [llength $expected]}] "[dict size $macros] macros found, [llength $expected] expected"

proc box {inst} {
    set bbox [$inst getBBox]
    return [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

set macro_names [dict keys $macros]
foreach bank $macro_names {
    set inst [dict get $macros $bank]
    lassign [box $inst] x0 y0 x1 y1
    check [expr {[$inst isFixed] && $x0 >= $core_left - 1e-6 && $x1 <= $core_right + 1e-6 \
        && $y0 >= $core_bottom - 1e-6 && $y1 <= $core_top + 1e-6}] "$bank fixed inside the core"
}
set overlaps {}
for {set i 0} {$i < [llength $macro_names]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macro_names]} {incr j} {
        set first [lindex $macro_names $i]
        set second [lindex $macro_names $j]
        if {[overlap [box [dict get $macros $first]] [box [dict get $macros $second]]]} {
            lappend overlaps "$first/$second"
        }
    }
}
check [expr {[llength $overlaps] == 0}] "no macros overlap $overlaps"

# MACRO BANDS AND ORIENTATION
foreach {band pairs} [list north $north_pairs south $south_pairs] {
    set previous_right {}
    foreach pair $pairs {
        lassign $pair left right
        if {![dict exists $macros $left] || ![dict exists $macros $right]} {
            check 0 "$band pair $left $right present"
            continue
        }
        set left_inst [dict get $macros $left]
        set right_inst [dict get $macros $right]
        lassign [box $left_inst] lx0 ly0 lx1 ly1
        lassign [box $right_inst] rx0 ry0 rx1 ry1
        check [expr {[$left_inst getOrient] eq "MY" && [$right_inst getOrient] eq "R0"}] \
            "$left MY and $right R0, pins facing the channel ([$left_inst getOrient], [$right_inst getOrient])"
        set channel [expr {$rx0 - $lx1}]
        check [expr {$channel >= 10.0 && $channel <= 15.0 + 1e-6}] [format "channel %s-%s %.2f um, 10 to 15 um" $left $right $channel]
        if {$previous_right ne ""} {
            set gap [expr {$lx0 - $previous_right}]
            check [expr {$gap >= 0 && $gap < 0.1}] [format "%s abuts the pair to its west (gap %.3f um)" $left $gap]
        } else {
            check [expr {abs($lx0 - $core_left) < 0.1}] "$band band starts at the core's west edge"
        }
        set previous_right $rx1
        if {$band eq "north"} {
            check [expr {abs($ly1 - $core_top) < 1e-3 && abs($ry1 - $core_top) < 1e-3}] "$left and $right flush with the core's north edge"
        } else {
            check [expr {abs($ly0 - $core_bottom) < 1e-3 && abs($ry0 - $core_bottom) < 1e-3}] "$left and $right flush with the core's south edge"
        }
    }
}

# KEEP-OUTS
set reserved [list $reserved_span_x $core_bottom $core_right [expr {$core_bottom + $macro_height}]]
set intruders {}
dict for {bank inst} $macros {
    if {[overlap [box $inst] $reserved]} {
        lappend intruders $bank
    }
}
check [expr {[llength $intruders] == 0}] [format "south edge east of x = %.1f um free of macros %s" $reserved_span_x $intruders]
check [expr {$reserved_span_x >= 2.0 * $die_width / 3.0}] [format "reserved span starts inside the eastern third (x >= %.1f um)" [expr {2.0 * $die_width / 3.0}]]
check [expr {$core_right - $reserved_span_x >= $reserved_span_min}] [format "reserved span %.1f um wide, at least %.0f um" [expr {$core_right - $reserved_span_x}] $reserved_span_min]

set halo_boxes {}
dict for {bank macro} $macros {
    lassign [box $macro] x0 y0 x1 y1
    lappend halo_boxes [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}
set in_halo {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set cell_box [box $inst]
    foreach halo_box $halo_boxes {
        if {[overlap $cell_box $halo_box]} {
            lappend in_halo [$inst getName]
        }
    }
}
check [expr {[llength $in_halo] == 0}] "no cell within $macro_halo um of a macro [lrange $in_halo 0 4]"

# PINS
proc pin_place {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
            set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
            return [list $x $y [[$shape getTechLayer] getName]]
        }
    }
    return {}
}

proc ports_matching {patterns} {
    set result {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend result $bterm
                break
            }
        }
    }
    return $result
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [pin_place $bterm] eq ""} {
        lappend unplaced [$bterm getName]
    }
}
check [expr {[llength $unplaced] == 0}] "every signal port placed [lrange $unplaced 0 4]"

set north_bottom [expr {$core_top - $macro_height}]
set south_top [expr {$core_bottom + $macro_height}]
set covered [dict create]

proc edge_group {name patterns edge layer low high} {
    set bterms [ports_matching $patterns]
    set wrong {}
    set positions {}
    foreach bterm $bterms {
        dict set ::covered [$bterm getName] 1
        lassign [pin_place $bterm] x y pin_layer
        if {$x eq ""} {
            continue
        }
        set along [expr {$edge in {left right} ? $y : $x}]
        lappend positions $along
        set on_edge [switch $edge {
            left {expr {$x < 0.5}}
            right {expr {$x > $::die_width - 0.5}}
            top {expr {$y > $::die_height - 0.5}}
        }]
        if {!$on_edge || $pin_layer ne $layer || $along < $low || $along > $high} {
            lappend wrong [$bterm getName]
        }
    }
    check [expr {[llength $bterms] > 0 && [llength $wrong] == 0}] \
        [format "%s pins (%d) on the %s edge, %s, between %.1f and %.1f um %s" $name [llength $bterms] $edge $layer $low $high [lrange $wrong 0 4]]
    return $positions
}

set cost_positions [edge_group cost $west_middle_pins left $pin_layer_horizontal $south_top $north_bottom]
set test_positions [edge_group test $west_lower_pins left $pin_layer_horizontal $south_top $north_bottom]
set agg_positions [edge_group agg $east_middle_pins right $pin_layer_horizontal $south_top $north_bottom]
foreach {name positions} [list cost $cost_positions agg $agg_positions] {
    set mean [expr {[llength $positions] ? [tcl::mathop::+ {*}$positions] / [llength $positions] : -1}]
    check [expr {abs($mean - $die_height / 2.0) < 10.0}] [format "%s pins centred on the edge (mean y %.1f um, middle %.1f um)" $name $mean [expr {$die_height / 2.0}]]
}
check [expr {[llength $test_positions] > 0 && [llength $cost_positions] > 0 \
    && [tcl::mathfunc::max {*}$test_positions] < [tcl::mathfunc::min {*}$cost_positions]}] "test pins below the cost pins"

foreach {channel patterns} $north_channel_pins {
    lassign [lindex $north_pairs $channel] left right
    if {![dict exists $macros $left] || ![dict exists $macros $right]} {
        continue
    }
    set low [lindex [box [dict get $macros $left]] 2]
    set high [lindex [box [dict get $macros $right]] 0]
    edge_group "north channel $channel" $patterns top $pin_layer_vertical $low $high
}
set middle_channel [expr {([llength $north_pairs] - 1) / 2}]
check [expr {[dict exists $north_channel_pins $middle_channel] && [string match *clk* [dict get $north_channel_pins $middle_channel]]}] \
    "clocks and resets in the middle north channel ($middle_channel)"

set stray {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $covered [$bterm getName]]} {
        lappend stray [$bterm getName]
    }
}
check [expr {[llength $stray] == 0}] "every port belongs to an interface group [lrange $stray 0 4]"

# SCAN CHAINS
proc single_stage {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT {incr inputs}
            OUTPUT {incr outputs}
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

# Follows a net through buffers and inverters to the pins that it finally drives.
proc net_sinks {net {inversions 0}} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isBlock] && [single_stage $master] && ![regexp {^(SDF|DFF|ICG)} [$master getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set next [expr {$inversions + [regexp {^(INV|CKINV)} [$master getName]]}]
                    lappend sinks {*}[net_sinks [$out getNet] $next]
                }
            }
        } else {
            lappend sinks [list $iterm $inversions]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend sinks [list $bterm $inversions]
        }
    }
    return $sinks
}

proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? [$driver findITerm CLK] : ""}]
        if {$input eq ""} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set input $iterm
                }
            }
        }
        set net [$input getNet]
    }
    return ""
}

set on_chain [dict create]
for {set chain 0} {$chain <= $scan_chains_core} {incr chain} {
    set expected_clock [expr {$chain < $scan_chains_core ? "clk" : "axi_clk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set problem ""
    while {$problem eq ""} {
        if {$net eq "NULL"} {
            set problem "broken after $length flops"
            break
        }
        set next {}
        foreach sink [net_sinks $net] {
            set object [lindex $sink 0]
            if {[string match *dbBTerm* $object]} {
                if {[$object getName] eq "scan_out\[$chain\]"} {
                    lappend next done
                }
            } elseif {[[$object getMTerm] getName] eq "SI"} {
                lappend next [$object getInst]
            }
        }
        if {[llength $next] != 1} {
            set problem "fans out to [llength $next] scan inputs after $length flops"
        } elseif {$next eq "done"} {
            break
        } else {
            set inst [lindex $next 0]
            set name [$inst getName]
            if {[dict exists $on_chain $name]} {
                set problem "$name met twice"
            } elseif {[regexp $scan_excluded $name]} {
                set problem "reset synchronizer flop $name on the chain"
            } elseif {[clock_source $inst] ne $expected_clock} {
                set problem "$name on [clock_source $inst], not $expected_clock"
            }
            dict set on_chain $name $chain
            incr length
            set net [[$inst findITerm QN] getNet]
        }
    }
    check [expr {$problem eq "" && $length > 0}] "chain $chain on $expected_clock: scan_in\[$chain\] to scan_out\[$chain\], $length flops $problem"
}

set unchained {}
set unscanned {}
set synchronizer_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
        if {![dict exists $on_chain [$inst getName]]} {
            lappend unchained [$inst getName]
        }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
        if {![regexp $scan_excluded [$inst getName]]} {
            lappend unscanned [$inst getName]
        } elseif {[string first $spare_prefix [$inst getName]] == 0} {
            incr spare_flops
        } else {
            incr synchronizer_flops
        }
    }
}
check [expr {[llength $unchained] == 0}] "every scan flop on a chain ([llength $unchained] left) [lrange $unchained 0 4]"
check [expr {[llength $unscanned] == 0}] "every register outside the reset synchronizers and the spare cells is a scan flop ([llength $unscanned] not; $synchronizer_flops synchronizer and $spare_flops spare flops) [lrange $unscanned 0 4]"

set enable_sinks [net_sinks [[$block findBTerm scan_en] getNet]]
set enable_pins 0
set inverted 0
foreach sink $enable_sinks {
    lassign $sink iterm inversions
    if {[string match *dbITerm* $iterm] && [[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr enable_pins
        if {$inversions % 2} {
            incr inverted
        }
    }
}
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set master [[$iterm getInst] getMaster]
        if {[single_stage $master] && ![regexp {^(SDF|DFF|ICG)} [$master getName]]} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
check [expr {$enable_pins == $scan_flops && $inverted == 0}] "scan_en reaches $enable_pins of $scan_flops scan enables, $inverted inverted"
check [expr {$widest <= $scan_enable_fanout}] "scan_en buffer tree, widest net $widest loads, at most $scan_enable_fanout"

# ROUTING LAYERS
proc level {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}
lassign [split $signal_layers -] low_signal high_signal
lassign [split $clock_layers -] low_clock high_clock
check [expr {$top_signal_layer eq "M7" && [level $high_signal] == [level M7] && [level $low_signal] >= [level M1] \
    && [level $high_clock] <= [level M7]}] "signals on $signal_layers, clocks on $clock_layers, nothing above M7"

set high_pins {}
foreach bterm [$block getBTerms] {
    lassign [pin_place $bterm] x y pin_layer
    if {$pin_layer eq ""} {
        continue
    }
    set is_supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {(!$is_supply && [level $pin_layer] > [level M7]) || ($is_supply && $pin_layer ne "M9")} {
        lappend high_pins "[$bterm getName] $pin_layer"
    }
}
check [expr {[llength $high_pins] == 0}] "signal pins on M7 or below, supply pins on M9 [lrange $high_pins 0 4]"

set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [level [[$shape getTechLayer] getName]] > [level M7]} {
            incr high_wires
        }
    }
}
check [expr {$high_wires == 0}] "no signal wire above M7 ($high_wires)"

set supply_layers [dict create]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        check 0 "$net_name exists"
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                dict set supply_layers [[$shape getTechLayer] getName] 1
            }
        }
    }
}
check [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] "M8 and M9 carry the supply mesh ([lsort [dict keys $supply_layers]])"

set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
                lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
check [expr {[llength $floating] == 0}] "every supply pin on VDD or VSS ([llength $floating] not) [lrange $floating 0 4]"

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
