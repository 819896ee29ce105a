# SRAM PIN KEEPOUT
# An SRAM's pins are M4 squares on one side edge, and the SRAM obstructs M1 to M4 but not M5. In
# the clean build, a bank pin's net got an M5 guide in the routing cell across the pin edge, and
# the detailed router dropped to the pin from an M5 track over the SRAM, whose via landing shorted
# the M4 obstruction in all 64 passes (a V4 obstruction did not stop it). So M5 is kept out of a
# strip along each pin edge, past its corners, during global and detailed routing, and the pins are
# reached on M4 from outside it. The obstructions are removed before a database is written.
set sram_keepout_half_width 1.2          ;# um each side of the pin edge

proc add_sram_pin_keepouts {} {
    global sram_keepout_half_width
    set block [ord::get_db_block]
    set layer [[$block getTech] findLayer M5]
    set half [expr {round($sram_keepout_half_width * [$block getDbUnitsPerMicron])}]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} continue
        set body [$inst getBBox]
        set pins_left [$body xMax]
        set pins_right [$body xMin]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            set pins_left [expr {min($pins_left, [$box xMin])}]
            set pins_right [expr {max($pins_right, [$box xMax])}]
        }
        if {$pins_left == [$body xMin]} {
            set edge [$body xMin]
        } elseif {$pins_right == [$body xMax]} {
            set edge [$body xMax]
        } else {
            error "add_sram_pin_keepouts: [$inst getName] has pins away from its side edges"
        }
        lappend keepouts [odb::dbObstruction_create $block $layer \
            [expr {$edge - $half}] [expr {[$body yMin] - $half}] [expr {$edge + $half}] [expr {[$body yMax] + $half}]]
    }
    puts "add_sram_pin_keepouts: M5 kept out at the pin edges of [llength $keepouts] SRAMs"
    return $keepouts
}

proc remove_sram_pin_keepouts {keepouts} {
    foreach keepout $keepouts {
        odb::dbObstruction_destroy $keepout
    }
}
