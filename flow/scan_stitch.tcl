set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOPS BY CLOCK
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

set core_flops [scan_flops clk]
set axi_flops [scan_flops axi_clk]
set total [llength [concat $core_flops $axi_flops]]
set sdfh_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr sdfh_count
    }
}
if {$total != $sdfh_count} {
    error "scan flops on clk and axi_clk: $total, in the design: $sdfh_count"
}

# ORDER BY LOCATION
# Each chain snakes through an even number of strips, so that it starts and ends on the west side near its pins.
proc snake_order {flops strips} {
    set located {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend located [list $inst $x $y]
    }
    set located [lsort -real -index 2 $located]
    set per_strip [expr {int(ceil([llength $located] / double($strips)))}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $located [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
        set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        foreach item [lsort -real $direction -index 1 $part] {
            lappend order [lindex $item 0]
        }
    }
    return $order
}

set chains {}
set located {}
foreach inst $core_flops {
    lappend located [list $inst [lindex [$inst getLocation] 1]]
}
set located [lsort -integer -index 1 $located]
set per_chain [expr {int(ceil([llength $located] / double($scan_chains_core)))}]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    set members {}
    foreach item [lrange $located [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
        lappend members [lindex $item 0]
    }
    lappend chains [snake_order $members [expr {2 * max(1, round([llength $members] / 400.0))}]]
}
lappend chains [snake_order $axi_flops [expr {2 * max(1, round([llength $axi_flops] / 400.0))}]]

# STITCH
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The scan outputs leave synthesis tied low, so the tie path is cut away before the last flop drives the port.
proc release_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
    }
}

set chain_file [open $result_dir/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    release_port "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    puts $chain_file "chain $chain [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $flops {
        puts $chain_file "  [$inst getName]"
    }
    puts "scan stitch: chain $chain, [llength $flops] flops"
}
close $chain_file
