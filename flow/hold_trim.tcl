# HOLD BUFFERS ON SETUP-CRITICAL PATHS
# Sourced by eco.tcl on extracted wires, before its repair, where eco_trim_setup_target is set.
# Hold repair at the clock tree and on global routes pads paths by estimated wires and clock
# arrivals. Where the extracted timing then shows a path short of the setup target while its hold
# slack stays above the floor without one of its hold buffers, that buffer is taken out. One buffer
# of a path goes in each round, and the round's timing decides the next one.
#
#   eco_trim_setup_target   ps: paths with setup slack under this are looked at
#   eco_trim_hold_floor     ps: the hold slack at the fast corner that must be left
#   eco_trim_rounds         most rounds
#
# Sets trimmed_nets to the nets that lost or gained pins, whose wires are to be laid again.

proc hold_buffer {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || ![string match hold* $inst_name]} {
        return 0
    }
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] && ![$inst isDoNotTouch]}]
}

# The buffer's own delay at the fast corner, from its input to its output, on the worst hold path
# through it, and that path's slack.
proc hold_through {inst_name} {
    set path_end [find_timing_paths -through [get_pins $inst_name/Y] -path_delay min -corner fast]
    if {$path_end eq ""} {
        return ""
    }
    set input ""
    set output ""
    foreach point [get_property $path_end points] {
        set name [get_full_name [get_property $point pin]]
        if {$name eq "$inst_name/A"} {
            set input [get_property $point arrival]
        } elseif {$name eq "$inst_name/Y"} {
            set output [get_property $point arrival]
        }
    }
    if {$input eq "" || $output eq ""} {
        return ""
    }
    return [list [get_property $path_end slack] [expr {$output - $input}] \
        [get_full_name [get_property $path_end endpoint]]]
}

set trimmed_nets [dict create]
set trimmed 0
for {set round 1} {$round <= $eco_trim_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 20000 -endpoint_path_count 1 \
        -slack_max $eco_trim_setup_target -sort_by_slack]
    set picks [dict create]
    set held [dict create]
    set looked 0
    foreach path_end $ends {
        incr looked
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set cell [$pin instance]
            if {$cell eq "NULL" || $cell eq ""} {
                continue
            }
            set name [get_full_name $cell]
            if {[dict exists $picks $name] || ![hold_buffer $name]} {
                continue
            }
            set hold [hold_through $name]
            if {$hold eq ""} {
                continue
            }
            lassign $hold slack delay hold_end
            # A second buffer ahead of the same hold endpoint waits for the next round's timing.
            if {$slack - $delay >= $eco_trim_hold_floor && ![dict exists $held $hold_end]} {
                dict set picks $name [list $slack $delay [get_property $path_end slack]]
                dict set held $hold_end 1
                break
            }
        }
    }
    if {[dict size $picks] == 0} {
        break
    }
    # The nets on both sides of each buffer: one of them goes, the other takes its pins.
    set block [ord::get_db_block]
    foreach name [dict keys $picks] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set trimmed_nets [$net getName] 1
            }
        }
    }
    remove_buffers {*}[dict keys $picks]
    incr trimmed [dict size $picks]
    puts [format "eco: hold trim round %d: %d paths under %.1f ps, %d hold buffers taken out" \
        $round $looked $eco_trim_setup_target [dict size $picks]]
}
puts "eco: hold trim took out $trimmed hold buffers"
