# Adds IRQ_PENDING to a final layout of revision A or B in metal and vias alone: connects spare gates as
# eco/irq_pending/gates.tcl lists them, and routes only the changed nets. Run in three steps, each
# in a session of its own (STEP = connect, route or finish), with START_DIR the start layout
# and ECO_DIR the new one. Between the steps scripts/eco_def.py holds every other net for the
# route and splices the routed nets into the connected DEF. No placement, sizing, buffering or
# repair command runs.

set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname [file dirname $eco_dir]] flow]
source $flow_dir/settings.tcl
source $eco_dir/gates.tcl
set_thread_count $thread_count

set step $::env(STEP)
set start_dir $::env(START_DIR)
set out_dir $::env(ECO_DIR)
file mkdir $out_dir

proc fail {message} {
    puts "eco: ERROR $message"
    exit 1
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc find_iterm {reference} {
    set split [string last / $reference]
    set inst [find_inst [string range $reference 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        fail "no instance for $reference"
    }
    set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        fail "no pin for $reference"
    }
    return $iterm
}

proc write_lines {path lines} {
    set handle [open $path w]
    foreach line $lines {
        puts $handle $line
    }
    close $handle
}

proc read_lines {path} {
    set handle [open $path]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    return $lines
}

# Instance states as the DEF cannot carry them: placement status and dont_touch, and dont_touch
# on nets.
proc write_states {path} {
    set block [ord::get_db_block]
    set lines {}
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        lappend lines [list inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
            [$inst getPlacementStatus] [$inst isDoNotTouch]]
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            lappend lines [list net [$net getName]]
        }
    }
    write_lines $path [lsort $lines]
}

switch $step {
    connect {
        # CONNECT
        read_db $start_dir/6_final.odb
        set block [ord::get_db_block]
        write_states $out_dir/start_states.txt

        # Every net that the patch names is looked up before the first edit.
        set nets [dict create]
        set changed [dict create]
        set references {}
        foreach {spare function pins} $patch_gates {
            foreach {pin target} $pins {
                lappend references $target
            }
        }
        foreach {pin target} $patch_moves {
            lappend references $pin $target
        }
        foreach reference $references {
            if {$reference eq "tie" || [lsearch -exact $patch_new_nets $reference] >= 0} {
                continue
            }
            set net [[find_iterm $reference] getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                fail "$reference is on no signal net"
            }
            dict set nets $reference $net
            dict set changed [$net getName] 1
        }
        foreach name $patch_new_nets {
            if {[$block findNet $name] ne "NULL"} {
                fail "net $name exists already"
            }
            dict set nets $name [odb::dbNet_create $block $name]
            dict set changed $name 1
        }

        # USED SPARES
        # Each must be an unused spare of its kind, its output without a load and every input on its
        # own cluster's tie net.
        set kinds [dict create {*}$spare_cells]
        set left_ties [dict create]
        set used {}
        foreach {spare function pins} $patch_gates {
            set inst [find_inst $spare]
            if {$inst eq "NULL"} {
                fail "no spare $spare"
            }
            regexp {^spare_(c[0-9]+)_(.*)$} $spare -> cluster kind
            if {[[$inst getMaster] getName] ne [dict get $kinds $kind]} {
                fail "$spare is [[$inst getMaster] getName], not [dict get $kinds $kind]"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                    fail "$spare is in use already"
                }
                if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni [list spare_${cluster}_lo spare_${cluster}_hi])} {
                    fail "$spare/[[$iterm getMTerm] getName] is not on its cluster's tie net"
                }
            }
            $inst setDoNotTouch 0
            foreach {pin target} $pins {
                if {$target eq "tie"} {
                    continue
                }
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} {
                    fail "no pin $spare/$pin"
                }
                set old [$iterm getNet]
                if {$old ne "NULL"} {
                    dict set left_ties [$old getName] $old
                    dict set changed [$old getName] 1
                    $old setDoNotTouch 0
                    $iterm disconnect
                }
                $iterm connect [dict get $nets $target]
            }
            lappend used $spare
            puts "eco: $spare ($function)"
        }

        # MOVED INPUTS
        set moved_from [dict create]
        foreach {pin target} $patch_moves {
            set iterm [find_iterm $pin]
            set old [$iterm getNet]
            if {[$old isDoNotTouch]} {
                fail "$pin is on dont_touch net [$old getName]"
            }
            $iterm disconnect
            $iterm connect [dict get $nets $target]
            dict set changed [$old getName] 1
            dict set moved_from [$old getName] 1
            puts "eco: $pin from [$old getName] to [[dict get $nets $target] getName]"
        }

        # Every net of the patch has one driver and a load, and every tie net that a spare left
        # keeps a load.
        foreach name [dict keys $changed] {
            set net [$block findNet $name]
            set drivers 0
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    incr drivers
                } else {
                    incr loads
                }
            }
            set loads [expr {$loads + [llength [$net getBTerms]]}]
            if {$drivers != 1} {
                fail "net $name has $drivers drivers"
            }
            if {$loads == 0 && ![dict exists $left_ties $name]} {
                if {![dict exists $moved_from $name]} {
                    fail "net $name has no load"
                }
                puts "eco: net $name is left without a load"
            }
            if {$loads == 0 && [dict exists $left_ties $name]} {
                fail "tie net $name has no load left"
            }
        }
        foreach {name net} $left_ties {
            puts "eco: tie net $name left, dont_touch cleared"
        }

        # Only the changed nets lose their wires; the route step makes them anew.
        foreach name [dict keys $changed] {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        # Guides of the changed nets are stale, and the route makes new ones.
        foreach name [dict keys $changed] {
            foreach guide [[$block findNet $name] getGuides] {
                odb::dbGuide_destroy $guide
            }
        }
        write_lines $out_dir/changed_nets.txt [lsort [dict keys $changed]]
        write_lines $out_dir/used_spares.txt [lsort $used]
        write_def $out_dir/eco_connect.def
        write_db $out_dir/eco_connect.odb
        puts "eco: [llength $used] spares used, [dict size $changed] nets changed"
    }

    route {
        # ROUTE
        # The held nets are special wiring here, so the router keeps them as they are and routes
        # the changed nets around them, within the layers that those nets used before.
        foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_def $out_dir/eco_scratch.def
        set_routing_layers -signal $::env(ROUTE_LAYERS)
        global_route -allow_congestion
        detailed_route -output_drc $out_dir/eco_route_drc.rpt -droute_end_iter $route_iterations -skip_antennas \
            -no_timing -verbose 1
        set violations [detailed_route_num_drvs]
        puts "eco: $violations violations left"
        if {$violations != 0} {
            fail "$violations routing violations"
        }
        write_def $out_dir/eco_routed.def
    }

    finish {
        # WIRING BACK INTO THE DATABASE
        # The connected database takes the spliced wiring of the changed nets, a step at a time as
        # the DEF gives it, so that it keeps all else of the start database: placement status,
        # dont_touch, guides and the layout tool's own records. Its DEF must then equal the
        # spliced one, which the make recipe compares.
        read_corner_libraries
        read_db $out_dir/eco_connect.odb
        set block [ord::get_db_block]
        set tech [[ord::get_db] getTech]
        set encoder [odb::dbWireEncoder]
        set net NULL
        set nets 0
        foreach line [read_lines $out_dir/eco_wiring.txt] {
            set words [split $line]
            switch [lindex $words 0] {
                net {
                    if {$net ne "NULL"} {
                        $encoder end
                    }
                    set net [$block findNet [lindex $words 1]]
                    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
                        fail "net [lindex $words 1] is missing or has a wire already"
                    }
                    $encoder begin [odb::dbWire_create $net]
                    incr nets
                }
                path {
                    $encoder newPath [$tech findLayer [lindex $words 1]] ROUTED
                }
                point {
                    $encoder addPoint [lindex $words 1] [lindex $words 2]
                }
                via {
                    set via [$tech findVia [lindex $words 1]]
                    if {$via ne "NULL"} {
                        $encoder addTechVia $via
                    } else {
                        set via [$block findVia [lindex $words 1]]
                        if {$via eq "NULL"} {
                            fail "no via [lindex $words 1]"
                        }
                        $encoder addVia $via
                    }
                }
                rect {
                    $encoder addRect {*}[lrange $words 1 4]
                }
                default {
                    fail "cannot read the wiring line '$line'"
                }
            }
        }
        if {$net ne "NULL"} {
            $encoder end
        }
        puts "eco: wiring of $nets nets written into the connected database"

        # Every cell as at the start
        set start [dict create]
        foreach line [read_lines $out_dir/start_states.txt] {
            if {[lindex $line 0] eq "inst"} {
                dict set start [lindex $line 1] [lrange $line 2 end]
            }
        }
        set differences {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            lassign [$inst getLocation] x y
            if {![dict exists $start $name]} {
                lappend differences "$name added"
            } elseif {[lrange [dict get $start $name] 0 4] ne [list [[$inst getMaster] getName] $x $y [$inst getOrient] \
                    [$inst getPlacementStatus]]} {
                lappend differences "$name changed"
            }
        }
        if {[llength [$block getInsts]] != [dict size $start]} {
            lappend differences "[llength [$block getInsts]] cells, [dict size $start] at the start"
        }
        if {[llength $differences]} {
            fail "cells differ from the start: [lrange $differences 0 9]"
        }
        puts "eco: [dict size $start] cells with the cell, place, orientation and status of the start"
        write_def $out_dir/eco_check.def

        # RESULTS
        write_db $out_dir/6_final.odb
        set physical_masters {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set name [$master getName]
                if {[string match FILLER* $name] || $name eq $tap_cell} {
                    lappend physical_masters $name
                }
            }
        }
        write_verilog -remove_cells $physical_masters $out_dir/6_final.v
        # The list marks a used spare with "used" in place of its tie net.
        source $flow_dir/spare_list.tcl
        set ::spare_used [read_lines $out_dir/used_spares.txt]
        rename spare_tie_net spare_tie_net_unused
        proc spare_tie_net {inst} {
            if {[$inst getName] in $::spare_used} {
                return used
            }
            return [spare_tie_net_unused $inst]
        }
        write_spare_list $out_dir/6_final_spares.txt \
            "spare cells of the final database, used ones marked; generated by eco/irq_pending/eco.tcl, not edited"

        # REPORTS
        set ::clock_tree_built 1
        read_sdc -mode func $::env(ECO_SDC)
        read_sdc -mode scan_shift $scan_sdc_file
        define_scene scan_slow -mode scan_shift -liberty $slow_libs
        define_scene scan_fast -mode scan_shift -liberty $fast_libs
        set_mode func
        source $rc_file
        drt::check_drc -output_file $out_dir/6_final_drc.rpt
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $out_dir/6_final.spef
        read_spef $out_dir/6_final.spef
        foreach scene {slow fast scan_slow scan_fast} {
            puts "scene $scene"
            report_checks -path_delay max -corner $scene -format end -group_path_count 5
            report_checks -path_delay min -corner $scene -format end -group_path_count 5
        }
        set patched {}
        foreach {pin target} $patch_moves {
            if {[string match */D $pin]} {
                lappend patched [get_pins [string map {[ \\[ ] \\]} $pin]]
            }
        }
        report_checks -path_delay max -corner slow -to $patched -group_path_count 4 -digits 1 -fields {fanout cap slew}
        report_checks -path_delay min -corner fast -to $patched -group_path_count 4 -digits 1
        report_worst_slack -max -digits 1
        report_tns -max -digits 1
        report_worst_slack -min -digits 1
        report_tns -min -digits 1
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }

    default {
        fail "STEP must be connect, route or finish"
    }
}
