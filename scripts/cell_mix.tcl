set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl

set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$result_dir/3_place.def"}]
set slvt_limit 0.35
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# COUNT BY THRESHOLD VOLTAGE
set counts [dict create R 0 L 0 SL 0]
set physical 0
set cell_area 0.0
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set total_area [expr {$total_area + $area}]
    if {[$master isBlock]} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        error "cell [$inst getName] has no threshold voltage in its name ([$master getName])"
    }
    dict incr counts $vt
    set cell_area [expr {$cell_area + $area}]
}

# REPORT
set cells [tcl::mathop::+ {*}[dict values $counts]]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set share [expr {$cells ? [dict get $counts SL] / double($cells) : 1.0}]
puts [format "cells %d (RVT %d, LVT %d, SLVT %d), taps and fill %d, cell area %.1f um2" \
    $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] $physical $cell_area]
puts [format "utilization %.1f%% (cells, taps and macros over %.1f um2 of core)" [expr {100 * $total_area / $core_area}] $core_area]
puts [format "SLVT share %.1f%%, limit %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
if {$cells == 0 || $share > $slvt_limit} {
    puts "cell_mix: FAIL"
    exit 1
}
puts "cell_mix: PASS"
