# not part of the build: the Makefile has no target for this script since 1f1329a, whose antenna repair to the flow's
# limits replaces it; it ran as make antenna_eco, within make gds, at e9a9172, and made run full-16's layout
# antenna ECO on the routed database: a diode straight out from each SRAM pin that flow/antenna_eco.txt lists, in the
# place of the nearest decap cell, then the pin's net routed again
# check_antennas leaves out the metal inside an SRAM (the ANTENNAPARTIALMETALAREA of its LEF, up to 41% of the
# limit), so a net whose routed metal reaches the pin's diode only through a higher level can pass it and still break
# the kit's cumulative rule in the GDS; the GDS antenna check (scripts/antenna_gds.py) finds such pins, and the list
# holds them with the figure that the check read; a diode straight out from the pin lies on the path that the route
# takes away from the macro's edge, so the route joins it on the pin's own levels
source flow/setup.tcl
load_stage eco {slow}
set_layer_settings
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set pins {}
set handle [open flow/antenna_eco.txt]
while {[gets $handle line] >= 0} {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    if {[llength $line] != 2} { error "flow/antenna_eco.txt: '$line' is not an instance and a pin" }
    lappend pins $line
}
close $handle

set report [open $report_dir/antenna_eco.txt w]
puts $report "# antenna ECO: a diode straight out from each listed SRAM pin"
global_route -start_incremental
set diodes {}
set loose {}
set index 0
foreach entry $pins {
    lassign $entry inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} { error "flow/antenna_eco.txt: no SRAM $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getIoType] ne "INPUT"} { error "flow/antenna_eco.txt: $inst_name has no input pin $pin_name" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "flow/antenna_eco.txt: $inst_name/$pin_name has no net" }
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    # the first row out from the macro's edge that holds the pin
    if {abs($y - [$box yMax]) < abs($y - [$box yMin])} {
        set target_y [expr {[$box yMax] + $halo}]
    } else {
        set target_y [expr {[$box yMin] - $halo - $row_height}]
    }
    # the decap cell nearest to that point, within 4 um of the pin's x and 30 rows of the first row, gives way to the
    # diode: the rows by the pins are full, the legalizer would push the diode aside, and a route that leaves the pin
    # runs straight out from the macro's edge on Metal2 or Metal4 before it turns
    set best ""
    set best_cost 0
    foreach cell [$block getInsts] {
        if {![string match DECAP_* [$cell getName]]} continue
        set cell_box [$cell getBBox]
        set dx [expr {abs(([$cell_box xMin] + [$cell_box xMax]) / 2 - $x)}]
        set dy [expr {abs([$cell_box yMin] - $target_y)}]
        if {$dx > 4 * $dbu || $dy > 30 * $row_height} continue
        set cost [expr {$dx + $dy}]
        if {$best eq "" || $cost < $best_cost} {
            set best $cell
            set best_cost $cost
        }
    }
    while {[$block findInst ANTENNA_ECO_$index] ne "NULL"} { incr index }
    set diode [odb::dbInst_create $block $diode_master ANTENNA_ECO_$index]
    [$diode findITerm A] connect $net
    if {$best ne ""} {
        set cell_box [$best getBBox]
        set spot [list [$cell_box xMin] [$cell_box yMin]]
        set orient [$best getOrient]
        puts $report "ANTENNA_ECO_$index takes the place of [$best getName]"
        odb::dbInst_destroy $best
        $diode setOrient $orient
        $diode setLocation {*}$spot
    } else {
        $diode setLocation [expr {$x - [$diode_master getWidth] / 2}] $target_y
        lappend loose $diode
    }
    $diode setPlacementStatus PLACED
    lappend diodes $diode
    odb::dbWire_destroy [$net getWire]
    puts $report "ANTENNA_ECO_$index on [$net getName] for $inst_name/$pin_name"
}

# a diode that took a decap cell's place stands on a legal site already; any other goes into free sites, every other
# cell locked
if {[llength $loose]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst in $loose || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
check_placement -verbose
foreach diode $diodes {
    set box [$diode getBBox]
    puts $report [format "%s at %.2f %.2f um" [$diode getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report
global_connect
global_route -end_incremental -congestion_report_file $report_dir/congestion_antenna_eco.rpt

# detailed route and antennas
file delete $report_dir/antenna_eco_drc.rpt
detailed_route -output_drc $report_dir/antenna_eco_drc.rpt -verbose 1
for {set round 1} {[check_antennas -report_file $report_dir/antenna_eco_antennas_$round.rpt] && $round <= $antenna_rounds} {incr round} {
    repair_antennas $antenna_diode -iterations 1 -ratio_margin 20
    detailed_route -output_drc $report_dir/antenna_eco_drc.rpt -verbose 1
}

# trunk nets that the incremental route left open are routed again from scratch, as in the ECO stage
set trunk_nets {}
foreach item [open_nets] {
    set net [$block findNet [lindex $item 0]]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} { lappend trunk_nets $net }
}
if {[llength $trunk_nets]} {
    global_route -start_incremental
    foreach net $trunk_nets {
        odb::dbWire_destroy [$net getWire]
        puts "trunk net rerouted: [$net getName]"
    }
    global_route -end_incremental -congestion_report_file $report_dir/congestion_antenna_eco_trunk.rpt
    detailed_route -output_drc $report_dir/antenna_eco_drc.rpt -verbose 1
}
check_routing $report_dir/antenna_eco_drc.rpt $report_dir/antenna_eco_opens.rpt antenna_eco_failed
save_stage antenna
