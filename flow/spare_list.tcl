# SPARE CELL LIST
# One line for each spare cell of the loaded database: instance, cell, lower-left x and y in um,
# orientation and the tie net of its inputs (a tie cell's own output net; a dash where there is none).
# The placement stage writes it as the plan, the views write it for hand-off, and the spare check
# compares a database with it.

proc spare_instances {} {
    set spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $::spare_prefix [$inst getName]] == 0} {
            lappend spares $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares]
}

# The net of a spare's tied inputs, or of a tie cell's output.
proc spare_tie_net {inst} {
    set nets {}
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$mterm getName]
        if {$master in [list $::spare_tie_high $::spare_tie_low] || ([$iterm isInputSignal] && $pin ne "CLK")} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    set nets [lsort -unique $nets]
    if {[llength $nets] == 0} {
        return "-"
    }
    return [join $nets ,]
}

proc spare_line {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [format "%s %s %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] [spare_tie_net $inst]]
}

proc write_spare_list {path title} {
    set spares [spare_instances]
    set handle [open $path w]
    puts $handle "# $title"
    puts $handle "# instance cell x_um y_um orientation tie_net"
    foreach inst $spares {
        puts $handle [spare_line $inst]
    }
    close $handle
    return [llength $spares]
}
