# antenna diodes at the SRAMs on a database: each SRAM input pin with a net, and each gate that an SRAM output
# drives, must have an antenna diode on the same net within a distance limit, measured between the diode's centre
# and the pin (an SRAM pin's own shape, a gate's cell centre), in x plus y
# environment: MACRO_DIODES_DB (default the final database), MACRO_DIODES_REPORT, MACRO_DIODES_PIN_LIMIT and
# MACRO_DIODES_GATE_LIMIT in um; a pin without a diode, or a diode beyond its limit, is a failure
source flow/setup.tcl
set db_file [expr {[info exists ::env(MACRO_DIODES_DB)] ? $::env(MACRO_DIODES_DB) : "$build_dir/final.odb"}]
set report_file [expr {[info exists ::env(MACRO_DIODES_REPORT)] ? $::env(MACRO_DIODES_REPORT) : "$report_dir/macro_diodes_check.txt"}]
# the limits are the flow's reach (flow/macro_diodes.tcl)
source flow/macro_diodes.tcl
set pin_limit [expr {[info exists ::env(MACRO_DIODES_PIN_LIMIT)] ? $::env(MACRO_DIODES_PIN_LIMIT) : $macro_diode_pin_reach}]
set gate_limit [expr {[info exists ::env(MACRO_DIODES_GATE_LIMIT)] ? $::env(MACRO_DIODES_GATE_LIMIT) : $macro_diode_gate_reach}]
if {![file exists $db_file]} { error "no database $db_file" }
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# distance in um from a point to the nearest antenna diode on a net, or -1 when the net has none
proc nearest_diode {net x y} {
    global antenna_diode dbu
    set best -1
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne $antenna_diode} continue
        lassign [center [$iterm getInst]] dx dy
        set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
        if {$best < 0 || $distance < $best} { set best $distance }
    }
    return $best
}

set lines {}
set failures 0
set counts [dict create pin 0 gate 0]
set worst [dict create pin 0.0 gate 0.0]
set worst_name [dict create pin "" gate ""]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set served {}
        if {[$iterm getIoType] eq "INPUT"} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} { error "[$inst getName]/[[$iterm getMTerm] getName] has no pin shape" }
            lappend served [list pin "[$inst getName]/[[$iterm getMTerm] getName]" $x $y]
        } else {
            foreach sink [$net getITerms] {
                if {[$sink getInst] eq $inst || [$sink getIoType] ne "INPUT"} continue
                if {[[[$sink getInst] getMaster] getName] eq $antenna_diode} continue
                lassign [center [$sink getInst]] x y
                lappend served [list gate "[[$sink getInst] getName]/[[$sink getMTerm] getName]" $x $y]
            }
        }
        foreach entry $served {
            lassign $entry kind name x y
            dict incr counts $kind
            set limit [expr {$kind eq "pin" ? $pin_limit : $gate_limit}]
            set distance [nearest_diode $net $x $y]
            if {$distance < 0} {
                lappend lines "FAIL: $name (net [$net getName]) has no antenna diode"
                incr failures
                continue
            }
            if {$distance > [dict get $worst $kind]} {
                dict set worst $kind $distance
                dict set worst_name $kind $name
            }
            if {$distance > $limit} {
                lappend lines [format "FAIL: %s (net %s): nearest diode %.1f um away, limit %.1f um" $name [$net getName] $distance $limit]
                incr failures
            }
        }
    }
}
if {[dict get $counts pin] == 0} {
    lappend lines "FAIL: no SRAM input pin found"
    incr failures
}
set handle [open $report_file w]
puts $handle "# antenna diodes at the SRAMs on $db_file, distance from diode centre to pin or gate in x plus y"
puts $handle [format "SRAM input pins: %d, nearest diode at most %.1f um (%s), limit %.1f um" \
    [dict get $counts pin] [dict get $worst pin] [dict get $worst_name pin] $pin_limit]
puts $handle [format "gates driven by SRAM outputs: %d, nearest diode at most %.1f um (%s), limit %.1f um" \
    [dict get $counts gate] [dict get $worst gate] [dict get $worst_name gate] $gate_limit]
foreach line $lines { puts $handle $line }
puts $handle [expr {$failures ? "FAIL: $failures pins or gates without a diode within their limit" : "PASS"}]
close $handle
puts [exec cat $report_file]
if {$failures} { exit 1 }
