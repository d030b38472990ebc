# SPARE CELLS
# Sourced by the placement stage after global placement, so that the clusters follow where the logic
# landed. Each cluster is one row of spare cells with its own tie cells, placed on free sites and held
# there with placement status FIRM. Gates and tie cells are dont_touch; the flop is not, because the
# clock tree builder stops on a dont_touch sink, and its clock pin is on the clock from here on.

source [file join [file dirname [file normalize [info script]]] spare_list.tcl]

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]

proc spare_um {value} {
    return [expr {$value / double($::spare_dbu)}]
}

# CLUSTER CONTENT
# Left to right: the low tie sits beside the cells it drives, the high tie beside its own.
set spare_order {inv1 inv2 buf2 nor2 oai22 xor2 tie_low dff tie_high nand2 aoi22 xnor2}
set spare_masters [dict create]
foreach {kind cell} [concat $spare_cells [list tie_low $spare_tie_low tie_high $spare_tie_high]] {
    set master [$spare_db findMaster $cell]
    if {$master eq "NULL"} {
        error "spares: cell $cell is not in the libraries"
    }
    dict set spare_masters $kind $master
}
if {[lsort [dict keys $spare_masters]] ne [lsort $spare_order]} {
    error "spares: the cluster order [lsort $spare_order] does not match the cell list [lsort [dict keys $spare_masters]]"
}
set cluster_width 0
foreach kind $spare_order {
    incr cluster_width [[dict get $spare_masters $kind] getWidth]
}
set row_height_dbu [expr {round($row_height * $spare_dbu)}]
set site_dbu [expr {round($site_width * $spare_dbu)}]

# LOGIC CELLS
# Every standard cell of the netlist with its centre, and whether it belongs to a unit of the dense grid.
# Global placement leaves some cells over the macros, where legalization will not keep them; those are
# left out of the plan, and the spare check judges the reach once every cell stands on a row. A macro
# counts with its halo, since no row reaches into it and a cell in the gap between two macros moves too.
set macro_boxes {}
set halo_dbu [expr {round($macro_halo * $spare_dbu)}]
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
            [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
    }
}
set logic_x {}
set logic_y {}
set logic_dense {}
set over_macros 0
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell || [string first $spare_prefix [$inst getName]] == 0} {
        continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside 0
    foreach macro $macro_boxes {
        lassign $macro x0 y0 x1 y1
        if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
            set inside 1
            break
        }
    }
    if {$inside} {
        incr over_macros
        continue
    }
    lappend logic_x [spare_um $cx]
    lappend logic_y [spare_um $cy]
    lappend logic_dense [regexp $spare_dense_units [$inst getName]]
}
set cell_count [llength $logic_x]
puts "spares: $cell_count logic cells planned for, $over_macros left out over the macros"

# Repair, the clock tree and the ECO add cells after this, anywhere on the rows. So that those are within
# reach too, points along every row segment count as logic in the last step below.
set sample_rows [expr {max(1, int($spare_sample_pitch / $row_height))}]
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    if {([$box yMin] / $row_height_dbu) % $sample_rows} {
        continue
    }
    set y [spare_um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    for {set x [expr {[spare_um [$box xMin]] + $spare_sample_pitch / 2.0}]} {$x < [spare_um [$box xMax]]} \
            {set x [expr {$x + $spare_sample_pitch}]} {
        lappend logic_x $x
        lappend logic_y $y
        lappend logic_dense 0
    }
}
set logic_count [llength $logic_x]
puts "spares: [expr {$logic_count - $cell_count}] points along the rows"
set logic_reach [expr {$spare_reach - $spare_placement_allowance}]
set dense_reach [expr {$spare_dense_reach - $spare_placement_allowance}]
set covered [lrepeat $logic_count 0]

# FREE SITES
# Row segments with their orientation, and the spans in them that a cluster may not take: fixed cells
# (taps, and clusters already placed), macros with their clearance, and the core's edge band.
set core [$spare_block getCoreArea]
set core_x0 [expr {[$core xMin] + round($spare_edge_clearance * $spare_dbu)}]
set core_x1 [expr {[$core xMax] - round($spare_edge_clearance * $spare_dbu)}]
set core_y0 [expr {[$core yMin] + round($spare_edge_clearance * $spare_dbu)}]
set core_y1 [expr {[$core yMax] - round($spare_edge_clearance * $spare_dbu)}]
set rows [dict create]
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $core_y0 || [$box yMax] > $core_y1} {
        continue
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set blocked [dict create]
proc block_span {y x0 x1} {
    dict lappend ::blocked $y [list $x0 $x1]
}
set clearance [expr {round($spare_macro_clearance * $spare_dbu)}]
foreach inst [$spare_block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        dict for {y segments} $rows {
            if {$y + $row_height_dbu > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
                block_span $y [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]
            }
        }
    } elseif {[$inst isFixed]} {
        block_span [$box yMin] [$box xMin] [$box xMax]
    }
}

# The free position for a cluster nearest to a target, as {x y orientation distance}, or {} if none.
proc free_position {target_x target_y} {
    set tx [expr {round($target_x * $::spare_dbu) - $::cluster_width / 2}]
    set ty [expr {round($target_y * $::spare_dbu) - $::row_height_dbu / 2}]
    set best {}
    set best_distance Inf
    set limit [expr {$::spare_search_rows * $::row_height_dbu}]
    dict for {y segments} $::rows {
        set dy [expr {abs($y - $ty)}]
        if {$dy > $limit || $dy >= $best_distance} {
            continue
        }
        set spans [lsort -integer -index 0 [expr {[dict exists $::blocked $y] ? [dict get $::blocked $y] : {}}]]
        foreach segment $segments {
            lassign $segment seg_x0 seg_x1 orient
            set start [expr {max($seg_x0, $::core_x0)}]
            set end [expr {min($seg_x1, $::core_x1)}]
            # Gaps between the blocked spans of this row, within the segment.
            set gaps {}
            set cursor $start
            foreach span $spans {
                lassign $span b0 b1
                if {$b1 <= $cursor || $b0 >= $end} {
                    continue
                }
                if {$b0 > $cursor} {
                    lappend gaps [list $cursor $b0]
                }
                set cursor [expr {max($cursor, $b1)}]
            }
            if {$cursor < $end} {
                lappend gaps [list $cursor $end]
            }
            foreach gap $gaps {
                lassign $gap g0 g1
                # First and last site-aligned origins of the gap.
                set first [expr {$seg_x0 + (($g0 - $seg_x0 + $::site_dbu - 1) / $::site_dbu) * $::site_dbu}]
                set last [expr {$seg_x0 + (($g1 - $::cluster_width - $seg_x0) / $::site_dbu) * $::site_dbu}]
                if {$last < $first} {
                    continue
                }
                set x [expr {$seg_x0 + round(($tx - $seg_x0) / double($::site_dbu)) * $::site_dbu}]
                set x [expr {min(max($x, $first), $last)}]
                set distance [expr {hypot($x - $tx, $y - $ty)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $x $y $orient $distance]
                }
            }
        }
    }
    return $best
}

# CLUSTERS
set clusters {}
set clock_net [[$spare_block findBTerm $spare_flop_clock] getNet]
if {$clock_net eq "NULL"} {
    error "spares: port $spare_flop_clock has no net"
}

proc tie_input {iterm net} {
    $iterm connect $net
}

# Places one cluster at the free position nearest to the target and marks the logic it covers.
proc add_cluster {target_x target_y phase} {
    set position [free_position $target_x $target_y]
    if {$position eq {}} {
        error [format "spares: no free span for a cluster near (%.1f, %.1f)" $target_x $target_y]
    }
    lassign $position x y orient
    set index [expr {[llength $::clusters] + 1}]
    set prefix [format "%sc%03d" $::spare_prefix $index]
    set block $::spare_block
    set low_net [odb::dbNet_create $block ${prefix}_lo]
    set high_net [odb::dbNet_create $block ${prefix}_hi]
    set cursor $x
    foreach kind $::spare_order {
        set master [dict get $::spare_masters $kind]
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient $orient
        $inst setLocation $cursor $y
        $inst setPlacementStatus FIRM
        incr cursor [$master getWidth]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$mterm getName]
            if {$kind eq "tie_low" && [$iterm isOutputSignal]} {
                $iterm connect $low_net
            } elseif {$kind eq "tie_high" && [$iterm isOutputSignal]} {
                $iterm connect $high_net
            } elseif {$kind eq "dff" && $pin eq "CLK"} {
                $iterm connect $::clock_net
            } elseif {[$iterm isInputSignal]} {
                $iterm connect [expr {$kind in $::spare_high_inputs ? $high_net : $low_net}]
            }
        }
        if {$kind ne "dff"} {
            $inst setDoNotTouch 1
        }
    }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1
    set center_x [spare_um [expr {$x + $::cluster_width / 2.0}]]
    set center_y [spare_um [expr {$y + $::row_height_dbu / 2.0}]]
    block_span $y $x [expr {$x + $::cluster_width}]
    lappend ::clusters [list $prefix $center_x $center_y $phase]

    set reach2 [expr {$::logic_reach * $::logic_reach}]
    set dense2 [expr {$::dense_reach * $::dense_reach}]
    for {set i 0} {$i < $::logic_count} {incr i} {
        if {[lindex $::covered $i]} {
            continue
        }
        set dx [expr {[lindex $::logic_x $i] - $center_x}]
        set dy [expr {[lindex $::logic_y $i] - $center_y}]
        set d2 [expr {$dx * $dx + $dy * $dy}]
        if {$d2 <= ([lindex $::logic_dense $i] ? $dense2 : $reach2)} {
            lset ::covered $i 1
        }
    }
}

# Centroid of a list of cell indices.
proc centroid {indices} {
    set sx 0.0
    set sy 0.0
    foreach i $indices {
        set sx [expr {$sx + [lindex $::logic_x $i]}]
        set sy [expr {$sy + [lindex $::logic_y $i]}]
    }
    return [list [expr {$sx / [llength $indices]}] [expr {$sy / [llength $indices]}]]
}

# Cells of each tile of a grid, for the cells that a filter accepts, in tile order south to north.
proc tile_cells {pitch filter} {
    set core_x [spare_um [[$::spare_block getCoreArea] xMin]]
    set core_y [spare_um [[$::spare_block getCoreArea] yMin]]
    set width [spare_um [[$::spare_block getCoreArea] dx]]
    set height [spare_um [[$::spare_block getCoreArea] dy]]
    set nx [expr {int(ceil($width / $pitch))}]
    set ny [expr {int(ceil($height / $pitch))}]
    set tiles [dict create]
    for {set i 0} {$i < $::logic_count} {incr i} {
        if {![apply $filter $i]} {
            continue
        }
        set tx [expr {min($nx - 1, int(([lindex $::logic_x $i] - $core_x) / ($width / $nx)))}]
        set ty [expr {min($ny - 1, int(([lindex $::logic_y $i] - $core_y) / ($height / $ny)))}]
        dict lappend tiles [expr {$ty * $nx + $tx}] $i
    }
    return [lmap key [lsort -integer [dict keys $tiles]] {dict get $tiles $key}]
}

# 1. The grid: a cluster for every tile that holds logic, at the centre of that logic.
foreach cells [tile_cells $spare_grid_pitch {{i} {expr {$i < $::cell_count}}}] {
    if {[llength $cells] >= $spare_tile_min_cells} {
        add_cluster {*}[centroid $cells] grid
    }
}

# 2. The dense grid over the units that late fixes touch most, at the reach's ratio of the pitch, for
#    tiles whose cells of those units are not yet within the dense reach.
set dense_pitch [expr {$spare_grid_pitch * $spare_dense_reach / $spare_reach}]
foreach cells [tile_cells $dense_pitch {{i} {lindex $::logic_dense $i}}] {
    set open [lmap i $cells {expr {[lindex $covered $i] ? [continue] : $i}}]
    if {[llength $open]} {
        add_cluster {*}[centroid $open] dense
    }
}

# 3. Cover what is left, cells and points along the rows: seed at the first open one south to north,
#    and place at the centre of the open ones within half a reach of it, so that the seed itself is
#    within reach.
set order [lsort -real -index 1 [lmap i [lsearch -all $covered 0] {list $i [lindex $logic_y $i]}]]
set unreachable 0
set strip_points 0
foreach item $order {
    set seed [lindex $item 0]
    if {[lindex $covered $seed]} {
        continue
    }
    set reach [expr {[lindex $logic_dense $seed] ? $dense_reach : $logic_reach}]
    set sx [lindex $logic_x $seed]
    set sy [lindex $logic_y $seed]
    set near {}
    for {set i 0} {$i < $logic_count} {incr i} {
        if {![lindex $covered $i] && hypot([lindex $logic_x $i] - $sx, [lindex $logic_y $i] - $sy) <= $reach / 2.0} {
            lappend near $i
        }
    }
    set position [free_position {*}[centroid $near]]
    if {$position ne {} && hypot(([lindex $position 0] + $cluster_width / 2.0) / $spare_dbu - $sx, \
            ([lindex $position 1] + $row_height_dbu / 2.0) / $spare_dbu - $sy) <= $reach} {
        add_cluster {*}[centroid $near] fill
    }
    if {![lindex $covered $seed]} {
        lset covered $seed 1
        if {$seed < $cell_count} {
            incr unreachable
            puts [format "spares: logic cell at (%.1f, %.1f) is beyond reach of the nearest free span" $sx $sy]
        } else {
            # A strip of rows too narrow for a cluster, such as the one between the east edge and the
            # north band, holds no logic now; the spare check judges any cell that lands there later.
            incr strip_points
        }
    }
}
if {$unreachable} {
    error "spares: $unreachable logic cells beyond the reach of any cluster"
}
puts "spares: $strip_points points along the rows beyond the reach of any free span for a cluster"

# SUMMARY
set phases [dict create grid 0 dense 0 fill 0]
foreach cluster $clusters {
    dict incr phases [lindex $cluster 3]
}
set spare_count [expr {[llength $clusters] * [llength $spare_cells] / 2}]
set spare_area 0.0
foreach kind $spare_order {
    set master [dict get $spare_masters $kind]
    set spare_area [expr {$spare_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
}
set spare_area [expr {$spare_area * [llength $clusters]}]
puts [format "spares: %d clusters (%d on the grid, %d on the dense grid, %d to cover the rest), %d spare cells and %d tie cells, %.1f um2, for %d logic cells (%.2f%%)" \
    [llength $clusters] [dict get $phases grid] [dict get $phases dense] [dict get $phases fill] \
    $spare_count [expr {2 * [llength $clusters]}] $spare_area $cell_count \
    [expr {100.0 * $spare_count / $cell_count}]]
set spare_plan_count [write_spare_list $result_dir/spare_plan.txt \
    "spare cell plan written by the placement stage; generated, not edited"]
