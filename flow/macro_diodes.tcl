# antenna diodes on the nets across an SRAM's edge
# check_antennas reads an SRAM through its abstract, which leaves out most of the metal and gates inside it, so a net
# into or out of an SRAM can break the kit's antenna rule in the GDS while the router's own check passes, and a new
# route moves such a fault to another net; a diode therefore goes beside each input pin of an SRAM and beside each
# gate that an SRAM output drives, so that the net's metal joins it on the lowest levels
# the diodes go in once the timing repair has settled the nets, and again after each later repair for the pins and
# gates that it left without one: a pin or gate counts as served only by a diode that was on its net before the call
# and lies within the reach (um, diode centre to pin or gate centre, x plus y), so that within one call every pin and
# gate gets a diode of its own; new diodes are placed at the pin or gate and legalized by the caller into the nearest
# free sites, which for an SRAM input lie one macro halo or more from the macro's edge, and further where pins crowd
# the reach for an SRAM input pin and for a gate that an SRAM output drives (um, x plus y)
set macro_diode_pin_reach 250.0
set macro_diode_gate_reach 100.0

proc nearest_macro_diode {net diode_name x y {skip {}}} {
    set best -1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $diode_name || [dict exists $skip [$inst getName]]} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best < 0 || $distance < $best} { set best $distance }
    }
    return $best
}

set ::macro_diode_index 0
proc place_macro_diodes {diode_name pin_reach gate_reach report_file} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster $diode_name]
    if {$diode_master eq "NULL"} { error "no master $diode_name" }
    set width [$diode_master getWidth]
    set height [$diode_master getHeight]
    set diode_pin [lindex [lmap mterm [$diode_master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        $mterm getName
    }] 0]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]

    set report [open $report_file w]
    puts $report "# antenna diodes beside the SRAMs' input pins and beside the gates that the SRAMs' outputs drive"
    puts $report "# diode pin net sram served_pin"
    set count 0
    set inputs 0
    set sinks 0
    set served_before 0
    set fresh [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set direction [$iterm getIoType]
            # the pins to serve: the SRAM's own input, or each gate in another cell that its output drives
            set served {}
            if {$direction eq "INPUT"} {
                lappend served $iterm
            } elseif {$direction eq "OUTPUT"} {
                foreach sink [$net getITerms] {
                    if {[$sink getInst] eq $inst || [$sink getIoType] ne "INPUT"} continue
                    if {[[[$sink getInst] getMaster] getName] eq $diode_name} continue
                    lappend served $sink
                }
            } else {
                error "[$inst getName]/[[$iterm getMTerm] getName]: pin direction $direction is not handled"
            }
            foreach pin $served {
                if {[$pin getInst] eq $inst} {
                    lassign [$pin getAvgXY] found x y
                    if {!$found} { error "[$inst getName]/[[$pin getMTerm] getName] has no pin shape" }
                    set reach [expr {round($pin_reach * $dbu)}]
                } else {
                    set box [[$pin getInst] getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    set reach [expr {round($gate_reach * $dbu)}]
                }
                set nearest [nearest_macro_diode $net $diode_name $x $y $fresh]
                if {$nearest >= 0 && $nearest <= $reach} {
                    incr served_before
                    continue
                }
                set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
                set y [expr {max([$core yMin], min([$core yMax] - $height, $y - $height / 2))}]
                while {[$block findInst MACRO_DIODE_$::macro_diode_index] ne "NULL"} { incr ::macro_diode_index }
                set name MACRO_DIODE_$::macro_diode_index
                set diode [odb::dbInst_create $block $diode_master $name]
                dict set fresh $name 1
                set keep [$net isDoNotTouch]
                $net setDoNotTouch 0
                [$diode findITerm $diode_pin] connect $net
                $net setDoNotTouch $keep
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                if {[$pin getInst] eq $inst} { incr inputs } else { incr sinks }
                puts $report [format "%s %s %s %s %s/%s" $name $diode_pin [$net getName] [$inst getName] \
                    [[$pin getInst] getName] [[$pin getMTerm] getName]]
                incr count
            }
        }
    }
    set summary "$count new diodes: $inputs beside SRAM input pins, $sinks beside gates that SRAM outputs drive; $served_before pins and gates served before"
    puts $report "# $summary"
    close $report
    if {$count + $served_before == 0} { error "no SRAM pin found for antenna diodes" }
    puts "macro diodes: $summary"
    return $count
}
