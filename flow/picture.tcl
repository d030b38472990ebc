set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# With DIE_AREA set, the picture covers the die exactly, so that a pixel maps back to a place.
set area {}
if {[info exists ::env(DIE_AREA)]} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set area [list -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]]
}
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.12}] {*}$area \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
