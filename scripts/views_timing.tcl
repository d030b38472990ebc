set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl

# One corner a session, with the libraries that flow/views.tcl reads for it.
set corner $::env(VIEW_CORNER)
set corner_codes {slow SS typical TT fast FF}
if {![dict exists $corner_codes $corner]} {
    error "views timing: unknown corner $corner"
}

# LIBRARIES AND LAYOUT
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _[dict get $corner_codes $corner]_] $lib]
}
read_db $result_dir/6_final.odb

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $result_dir/6_final.spef

# REQUEST
# Lines of "input PORT", "output PORT LOAD..." and "transitions VALUE...".
set request [open $::env(TIMING_REQUEST)]
set inputs {}
set outputs {}
set transitions {0}
foreach line [split [read $request] "\n"] {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
        input { lappend inputs [lindex $words 1] }
        output { dict set outputs [lindex $words 1] [lrange $words 2 end] }
        transitions { set transitions [lrange $words 1 end] }
        "" {}
        default { error "views timing: bad request line: $line" }
    }
}
close $request

set result [open $::env(TIMING_RESULT) w]
puts $result "corner $corner"

proc write_path {result header command} {
    set text ""
    puts $result "### $header"
    with_output_to_variable text $command
    puts $result $text
    puts $result "### end"
}

# PORTS UNDER TEST
# The model times every port from an arrival of 0 and to no external delay, so each port under test gets
# delays of 0 against every clock. Replacing the budget also drops its reference pin.
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach port [concat $inputs [dict keys $outputs]] {
    set object [get_ports $port]
    if {[llength $object] != 1} {
        error "views timing: no port $port"
    }
}
foreach port $inputs {
    set first 1
    foreach clock $clocks {
        if {$first} {
            set_input_delay 0 -clock $clock [get_ports $port]
        } else {
            set_input_delay 0 -clock $clock -add_delay [get_ports $port]
        }
        set first 0
    }
}
foreach port [dict keys $outputs] {
    set first 1
    foreach clock $clocks {
        if {$first} {
            set_output_delay 0 -clock $clock [get_ports $port]
        } else {
            set_output_delay 0 -clock $clock -add_delay [get_ports $port]
        }
        set first 0
    }
}

# SETUP AND HOLD
# Every input port sees the same transition, the clock ports included, as the rows and columns of the
# model's tables assume. The checks keep the derate of the views SDC.
foreach transition $transitions {
    set_input_transition $transition [all_inputs]
    foreach port $inputs {
        foreach clock $clocks {
            foreach edge {rise fall} {
                foreach check {max min} {
                    write_path $result "input $port $clock $edge $check $transition" \
                        [list report_checks -${edge}_from [get_ports $port] -to [get_clocks $clock] \
                             -path_delay $check -format full_clock_expanded -digits 4]
                }
            }
        }
    }
}

# CLOCK TO OUTPUT
# The model's delay arcs carry no derate, since the integrating design derates them as cells of its own.
# Their load axis is the whole output net, and the model gives each output pin the capacitance of its
# net inside the block, which the integrating design adds to its own load. An index therefore stands
# for an external load of the index less the net's own.
unset_timing_derate
set own_loads {}
dict for {port loads} $outputs {
    set_load 0 [get_ports $port]
    with_output_to_variable text [list report_net -digits 4 [get_nets -of_objects [get_ports $port]]]
    # A net whose rise and fall capacitances differ reports a range, low-high.
    if {![regexp {Total capacitance:\s+([-\d.]+?)(?:-([\d.]+))?\s} $text -> own_load high_load]} {
        error "views timing: no capacitance for the net of $port"
    }
    if {$high_load ne ""} {
        set own_load [expr {max($own_load, $high_load)}]
    }
    puts $result "own_load $port $own_load"
    dict set own_loads $port $own_load
}
foreach transition $transitions {
    set_input_transition $transition [all_inputs]
    dict for {port loads} $outputs {
        foreach load $loads {
            set_load [expr {max(0.0, $load - [dict get $own_loads $port])}] [get_ports $port]
            foreach clock $clocks {
                foreach edge {rise fall} {
                    foreach check {max min} {
                        write_path $result "output $port $clock $edge $check $transition $load" \
                            [list report_checks -from [get_clocks $clock] -${edge}_to [get_ports $port] \
                                 -path_delay $check -format full_clock_expanded -digits 4]
                    }
                }
            }
        }
        set_load 0 [get_ports $port]
    }
}
puts $result "end of timing"
close $result
