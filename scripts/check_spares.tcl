# SPARE CELL CHECK
# Compares the spare cells of a database with the plan that the placement stage wrote, and checks
# their ties, clocks, outputs and reach. Inputs from the environment:
#   ODB        the database to check
#   PLAN       the spare cell plan (build/flow/spare_plan.txt)
#   REFERENCE  optional: another revision's spare list, which this database's list must equal
#   LIST_OUT   optional: where to write this database's spare list
#   USED       optional: the gate list of a metal-only change (eco/NAME/gates.tcl), whose spares must
#              be exactly those in use, with dont_touch cleared on them and on the tie nets they left
# Prints one line per check and ends with SPARES PASS, or SPARES FAIL and exits 1.

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl
source $script_dir/../flow/spare_list.tcl

set failures 0
proc check {ok message} {
    if {$ok} {
        puts "PASS  $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}
proc finish {} {
    if {$::failures} {
        puts "SPARES FAIL: $::failures checks failed"
        exit 1
    }
    puts "SPARES PASS"
    exit 0
}

foreach name {ODB PLAN} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        check 0 "input $name is set and names a file"
        finish
    }
}
read_libraries
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# PLAN
proc read_list {path} {
    set entries [dict create]
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[llength $line] != 6} {
            close $handle
            error "$path: cannot read line '$line'"
        }
        dict set entries [lindex $line 0] [lrange $line 1 end]
    }
    close $handle
    return $entries
}
if {[catch {read_list $::env(PLAN)} plan]} {
    check 0 "plan readable: $plan"
    finish
}
set kinds [dict create]
foreach {kind cell} [concat $spare_cells [list tie_low $spare_tie_low tie_high $spare_tie_high]] {
    dict set kinds $kind $cell
}
# Spare names are PREFIX cNNN _ KIND.
proc cluster_of {name} {
    if {![regexp "^(${::spare_prefix}c\[0-9\]+)_" $name -> cluster]} {
        return $name
    }
    return $cluster
}
proc kind_of {name} {
    set cluster [cluster_of $name]
    return [string range $name [expr {[string length $cluster] + 1}] end]
}
# USED SPARES
# A used spare's list line reads "used" in place of its tie net.
set used {}
rename spare_tie_net spare_tie_net_unused
proc spare_tie_net {inst} {
    if {[is_used [$inst getName]]} {
        return used
    }
    return [spare_tie_net_unused $inst]
}
if {[info exists ::env(USED)] && $::env(USED) ne ""} {
    if {[catch {source $::env(USED)} message] || ![info exists patch_gates]} {
        check 0 "change's gate list $::env(USED) readable: $message"
        finish
    }
    foreach {name function pins} $patch_gates {
        lappend used $name
    }
    check [expr {[llength $used] > 0}] "the change lists [llength $used] used spares"
}
proc is_used {name} {
    return [expr {[lsearch -exact $::used $name] >= 0}]
}

set clusters [dict create]
dict for {name entry} $plan {
    dict lappend clusters [cluster_of $name] [kind_of $name]
}
check [expr {[dict size $clusters] > 0}] "plan holds [dict size $clusters] clusters"
set bad_mix {}
dict for {cluster members} $clusters {
    if {[lsort $members] ne [lsort [dict keys $kinds]]} {
        lappend bad_mix $cluster
    }
}
dict for {name entry} $plan {
    if {[dict exists $kinds [kind_of $name]] && [lindex $entry 0] ne [dict get $kinds [kind_of $name]]} {
        lappend bad_mix [cluster_of $name]
    }
}
check [expr {[llength $bad_mix] == 0}] "every planned cluster holds one cell of each kind [lsort [dict keys $kinds]] [lrange [lsort -unique $bad_mix] 0 9]"

# PRESENCE, CELL, PLACE AND ORIENTATION
set missing {}
set changed {}
set moved {}
set loose {}
set spares [dict create]
dict for {name entry} $plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend missing $name
        continue
    }
    dict set spares $name $inst
    lassign $entry cell x y orient
    if {[[$inst getMaster] getName] ne $cell} {
        lappend changed "$name ([[$inst getMaster] getName], planned $cell)"
    }
    lassign [$inst getLocation] ix iy
    if {round($x * $dbu) != $ix || round($y * $dbu) != $iy || [$inst getOrient] ne $orient} {
        lappend moved [format "%s at (%.3f, %.3f) %s, planned (%.3f, %.3f) %s" $name [um $ix] [um $iy] \
            [$inst getOrient] $x $y $orient]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        lappend loose "$name ([$inst getPlacementStatus])"
    }
}
set extra {}
foreach inst [spare_instances] {
    if {![dict exists $plan [$inst getName]]} {
        lappend extra [$inst getName]
    }
}
check [expr {[llength $missing] == 0}] "every planned spare is in the database ([llength $missing] missing) [lrange $missing 0 9]"
check [expr {[llength $extra] == 0}] "no spare outside the plan [lrange $extra 0 9]"
check [expr {[llength $changed] == 0}] "no spare resized or swapped [lrange $changed 0 9]"
check [expr {[llength $moved] == 0}] "every spare at its planned place and orientation [lrange $moved 0 4]"
check [expr {[llength $loose] == 0}] "every spare held by its placement status [lrange $loose 0 9]"

# KEPT FROM REPAIR
set touchable {}
set held_used {}
dict for {name inst} $spares {
    if {[is_used $name]} {
        if {[$inst isDoNotTouch]} {
            lappend held_used $name
        }
    } elseif {[kind_of $name] ne "dff" && ![$inst isDoNotTouch]} {
        lappend touchable $name
    }
}
check [expr {[llength $touchable] == 0}] "every unused spare gate and tie cell is dont_touch [lrange $touchable 0 9]"
if {[llength $used]} {
    check [expr {[llength $held_used] == 0}] "no used spare is dont_touch [lrange $held_used 0 9]"
}

# TIES AND OUTPUTS
set bad_ties {}
set loaded {}
set shared_ties {}
proc is_tie {inst} {
    return [expr {[[$inst getMaster] getName] in [list $::spare_tie_high $::spare_tie_low]}]
}
set in_use {}
set dangling {}
dict for {name inst} $spares {
    set cluster [cluster_of $name]
    if {[is_used $name]} {
        # A used spare drives a load and has every input on a driven net.
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set others [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            if {$others < 1} {
                lappend dangling "$name/[[$iterm getMTerm] getName]"
            }
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {[is_tie $inst]} {
                # A tie net carries its own cluster's pins and nothing else.
                if {$net eq "NULL" || [llength [$net getBTerms]]} {
                    lappend shared_ties "$name/[$mterm getName]"
                    continue
                }
                foreach other [$net getITerms] {
                    if {[cluster_of [[$other getInst] getName]] ne $cluster} {
                        lappend shared_ties "[$net getName] reaches [[$other getInst] getName]"
                    }
                }
            } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                lappend loaded "$name/[$mterm getName] on [$net getName]"
            }
            continue
        }
        if {[kind_of $name] eq "dff" && [$mterm getName] eq "CLK"} {
            continue
        }
        # A tied input: its net is driven by a tie cell of the same cluster.
        set driver {}
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend driver [$other getInst]
                }
            }
        }
        if {[llength $driver] != 1 || ![is_tie [lindex $driver 0]] || [cluster_of [[lindex $driver 0] getName]] ne $cluster} {
            lappend bad_ties "$name/[$mterm getName] on [expr {$net eq {NULL} ? {no net} : [$net getName]}]"
            lappend in_use $name
        }
    }
}
check [expr {[llength $bad_ties] == 0}] "every tied spare input is on a tie net of its own cluster [lrange $bad_ties 0 4]"
check [expr {[llength $shared_ties] == 0}] "every tie net stays inside its cluster [lrange $shared_ties 0 4]"
check [expr {[llength $loaded] == 0}] "no unused spare output has a load [lrange $loaded 0 4]"
if {[llength $used]} {
    check [expr {[llength $dangling] == 0}] "every pin of a used spare is connected [lrange $dangling 0 4]"

    # A tie net that a used spare left has dont_touch cleared, every other one keeps it, and each
    # keeps a load.
    set left {}
    foreach name $used {
        set kind [kind_of $name]
        dict set left [cluster_of $name]_[expr {$kind in $spare_high_inputs ? "hi" : "lo"}] 1
    }
    set tie_errors {}
    dict for {name inst} $spares {
        if {![is_tie $inst]} {
            continue
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
            lappend tie_errors "$name drives no load"
            continue
        }
        set expected [expr {![dict exists $left [$net getName]]}]
        if {[$net isDoNotTouch] != $expected} {
            lappend tie_errors "[$net getName] dont_touch [$net isDoNotTouch]"
        }
    }
    check [expr {[llength $tie_errors] == 0}] "dont_touch is off exactly on the [dict size $left] tie nets that used spares left, and every tie net has a load [lrange $tie_errors 0 4]"
}

if {[llength $used]} {
    set found [lsort -unique [concat $in_use [lmap item $loaded {lindex $item 0}]]]
    set found [lmap item $found {lindex [split $item /] 0}]
    set found [lsort -unique $found]
    check [expr {[llength $found] == 0}] "the spares in use are exactly the [llength $used] that the change lists [lrange $found 0 9]"
}

# SPARE FLOP CLOCKS
# The clock pin's net leads back to the clock port through buffers and inverters only, and is a leaf:
# no buffer or inverter of the tree takes its clock from it.
proc buffer_like {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    return [expr {$inputs == 1 && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}]
}
proc reaches_clock_port {net depth} {
    if {$depth > 64 || $net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $::spare_flop_clock} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {![buffer_like $driver]} {
                return 0
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    return [reaches_clock_port [$input getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return 0
}
set bad_clocks {}
set flops 0
dict for {name inst} $spares {
    if {[kind_of $name] ne "dff"} {
        continue
    }
    incr flops
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![reaches_clock_port $net 0]} {
        lappend bad_clocks "$name: [expr {$net eq {NULL} ? {no net} : [$net getName]}] does not lead to $spare_flop_clock"
        continue
    }
    foreach other [$net getITerms] {
        if {[$other isInputSignal] && [buffer_like [$other getInst]]} {
            lappend bad_clocks "$name: [$net getName] also feeds [[$other getInst] getName]"
            break
        }
    }
}
check [expr {$flops > 0 && [llength $bad_clocks] == 0}] "each of $flops spare flops is clocked from a $spare_flop_clock leaf net [lrange $bad_clocks 0 4]"

# REACH
# Every logic cell lies within the reach of a complete cluster, and cells of the dense units within
# the dense reach. The cluster's centre is the centre of its row span.
set centres {}
dict for {cluster members} $clusters {
    set x0 Inf
    set x1 -Inf
    set y0 Inf
    set y1 -Inf
    set complete 1
    foreach kind $members {
        if {![dict exists $spares ${cluster}_$kind] || [is_used ${cluster}_$kind]} {
            set complete 0
            break
        }
        set box [[dict get $spares ${cluster}_$kind] getBBox]
        set x0 [expr {min($x0, [um [$box xMin]])}]
        set x1 [expr {max($x1, [um [$box xMax]])}]
        set y0 [expr {min($y0, [um [$box yMin]])}]
        set y1 [expr {max($y1, [um [$box yMax]])}]
    }
    if {$complete} {
        lappend centres [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
    }
}
set logic_cells 0
set taps 0
set far {}
set worst 0.0
set worst_dense 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock] || [string match FILLER* $cell]} {
        continue
    }
    if {$cell eq $tap_cell} {
        incr taps
        continue
    }
    if {[string first $spare_prefix [$inst getName]] == 0} {
        continue
    }
    incr logic_cells
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set nearest Inf
    foreach {cx cy} $centres {
        set d [expr {hypot($x - $cx, $y - $cy)}]
        if {$d < $nearest} {
            set nearest $d
        }
    }
    set dense [regexp $spare_dense_units [$inst getName]]
    set reach [expr {$dense ? $spare_dense_reach : $spare_reach}]
    if {$dense} {
        set worst_dense [expr {max($worst_dense, $nearest)}]
    } else {
        set worst [expr {max($worst, $nearest)}]
    }
    if {$nearest > $reach} {
        lappend far [format "%s at (%.1f, %.1f), %.1f um" [$inst getName] $x $y $nearest]
    }
}
check [expr {$logic_cells > 0 && [llength $far] == 0}] [format \
    "all %d logic cells within %.0f um of a complete cluster (farthest %.1f um), the dense units within %.0f um (farthest %.1f um) %s" \
    $logic_cells $spare_reach $worst $spare_dense_reach $worst_dense [lrange $far 0 4]]

# REFERENCE
set title "spare cells of [file normalize $::env(ODB)]; generated by scripts/check_spares.tcl, not edited"
if {[info exists ::env(LIST_OUT)]} {
    write_spare_list $::env(LIST_OUT) $title
}
if {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""} {
    if {[catch {read_list $::env(REFERENCE)} reference]} {
        check 0 "reference list readable: $reference"
    } else {
        set differences {}
        foreach inst [spare_instances] {
            set line [spare_line $inst]
            set name [lindex $line 0]
            if {![dict exists $reference $name]} {
                lappend differences "$name not in the reference"
            } elseif {[is_used $name] && [lrange [dict get $reference $name] 0 3] eq [lrange $line 1 4]} {
                continue
            } elseif {[dict get $reference $name] ne [lrange $line 1 end]} {
                lappend differences "$name: [lrange $line 1 end], reference [dict get $reference $name]"
            }
        }
        dict for {name entry} $reference {
            if {[$block findInst $name] eq "NULL"} {
                lappend differences "$name missing"
            }
        }
        check [expr {[llength $differences] == 0}] "the spares equal those of $::env(REFERENCE) [lrange $differences 0 4]"
    }
}

# FIGURES
set spare_cells_count 0
set tie_cells 0
set area 0.0
dict for {name inst} $spares {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[is_tie $inst]} {
        incr tie_cells
    } else {
        incr spare_cells_count
    }
}
set placed [expr {$logic_cells + $spare_cells_count + $tie_cells}]
puts [format "INFO  %d clusters: %d spare cells and %d tie cells, %.1f um2; %.2f%% of the %d placed cells without taps and fill (%.2f%% counting the ties), %.2f%% with the %d taps" \
    [dict size $clusters] $spare_cells_count $tie_cells $area [expr {100.0 * $spare_cells_count / $placed}] $placed \
    [expr {100.0 * ($spare_cells_count + $tie_cells) / $placed}] \
    [expr {100.0 * $spare_cells_count / ($placed + $taps)}] $taps]
finish
