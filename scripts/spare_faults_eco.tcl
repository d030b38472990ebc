# BAD INPUTS FOR THE SPARE CHECK OF A METAL-ONLY CHANGE
# Writes, from a changed database and its gate list, one bad database and two bad lists:
#   touched.odb   dont_touch cleared on one unused spare gate
#   short.tcl     the gate list without its last used spare
#   long.tcl      the gate list with one unused spare added
# Inputs from the environment: ODB, USED (the gate list) and OUT_DIR.

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl
source $::env(USED)

read_libraries
read_db $::env(ODB)
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# An unused gate of the first cluster that the list does not touch
set used {}
foreach {name function pins} $patch_gates {
    lappend used $name
}
set victim NULL
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "^${spare_prefix}c\[0-9\]+_nand2$" $name] && $name ni $used
            && [lsearch -glob $used [string range $name 0 end-5]*] < 0} {
        set victim $inst
        break
    }
}
if {$victim eq "NULL"} {
    error "spare faults: no unused spare cluster found"
}

# TOUCHED
$victim setDoNotTouch 0
write_db $out_dir/touched.odb
puts "spare faults: dont_touch cleared on [$victim getName] in touched.odb"

# SHORT AND LONG LISTS
proc write_list {path gates} {
    set handle [open $path w]
    puts $handle [list set patch_gates $gates]
    close $handle
}
write_list $out_dir/short.tcl [lrange $patch_gates 0 end-3]
write_list $out_dir/long.tcl [concat $patch_gates [list [$victim getName] "unused" {A tie B tie}]]
puts "spare faults: [lindex $patch_gates end-2] left out of short.tcl, [$victim getName] added to long.tcl"
