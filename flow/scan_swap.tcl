set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en_net
}

# FLOPS TO SWAP
set swap_list {}
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> base vt]} {
        continue
    }
    if {[regexp $scan_excluded [$inst getName]]} {
        incr kept
        continue
    }
    if {![dict exists $scan_swap_map $base]} {
        error "no scan flop for $master_name ([$inst getName])"
    }
    lappend swap_list $inst [dict get $scan_swap_map $base]_ASAP7_75t_$vt
}

# SWAP
# odb cannot swap to a master with more pins, so each flop is rebuilt under its own name.
foreach {inst target} $swap_list {
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set new_master [$db findMaster $target]
    if {$new_master eq "NULL"} {
        error "scan flop $target is not in the libraries"
    }
    odb::dbInst_destroy $inst
    set new_inst [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$new_inst findITerm $pin] connect $net
        }
    }
    [$new_inst findITerm SE] connect $scan_en_net
}

# LEFTOVER REGISTERS
set leftover {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDFH|ICG|TAPCELL)} [$master getName]]} {
        continue
    }
    if {[$master isSequential] && ![regexp $scan_excluded [$inst getName]]} {
        lappend leftover "[$inst getName] ([$master getName])"
    }
}
if {[llength $leftover] > 0} {
    error "registers outside the reset synchronizers that have no scan flop: [join [lrange $leftover 0 9] {, }]"
}
puts "scan swap: [expr {[llength $swap_list] / 2}] flops swapped, $kept kept in the reset synchronizers"
