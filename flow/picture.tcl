set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.12}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
