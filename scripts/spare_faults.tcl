# BAD DATABASES FOR THE SPARE CHECK
# Writes three copies of a final database, each with one fault that the spare check must find:
#   moved.odb    one spare gate moved by ten sites along its row
#   joined.odb   one tied spare input taken off its tie net and joined to a functional net
#   removed.odb  one spare gate removed
# Inputs from the environment: ODB, the final database, and OUT_DIR.

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl

read_libraries
read_db $::env(ODB)
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

set victim [$block findInst ${spare_prefix}c001_nand2]
if {$victim eq "NULL"} {
    error "spare faults: ${spare_prefix}c001_nand2 is not in $::env(ODB)"
}
set iterm [$victim findITerm A]
set tie [$iterm getNet]
set status [$victim getPlacementStatus]

# The database refuses to move a FIRM cell or to rewire a dont_touch cell or net, so each fault
# releases them, as a careless edit would, and holds them again before the copy is written.
proc release {} {
    $::victim setPlacementStatus PLACED
    $::victim setDoNotTouch 0
    $::tie setDoNotTouch 0
}
proc hold {} {
    $::victim setPlacementStatus $::status
    $::victim setDoNotTouch 1
    $::tie setDoNotTouch 1
}

# MOVED
lassign [$victim getLocation] x y
set step [expr {10 * round($site_width * [$block getDbUnitsPerMicron])}]
release
$victim setLocation [expr {$x + $step}] $y
hold
write_db $out_dir/moved.odb
release
$victim setLocation $x $y
hold
puts "spare faults: [$victim getName] moved by $step database units in moved.odb"

# JOINED
# The functional net is the data input net of the first scan flop of the design.
set functional {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set functional [[$inst findITerm D] getNet]
        break
    }
}
if {$functional eq {} || $functional eq "NULL"} {
    error "spare faults: no functional net found"
}
release
$iterm disconnect
$iterm connect $functional
hold
write_db $out_dir/joined.odb
release
$iterm disconnect
$iterm connect $tie
hold
puts "spare faults: [$victim getName]/A joined to [$functional getName] in joined.odb"

# REMOVED
set name [$victim getName]
release
odb::dbInst_destroy $victim
write_db $out_dir/removed.odb
puts "spare faults: $name removed in removed.odb"
