source flow/setup.tcl
load_stage cts {slow fast}
set_layer_settings
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source constraints/flow.tcl
set_dont_use $dont_use_cells
file mkdir $report_dir

# global route
# congestion that the router can't clear stops the stage here, before detailed routing
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack $report_dir/timing_grt.txt "func mode after global route, global route parasitics"

# timing repair on global route parasitics
global_route -start_incremental
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

# antenna diodes at the SRAMs (flow/macro_diodes.tcl), on the nets as the repair left them and before any detailed wire
source flow/macro_diodes.tcl
global_route -start_incremental
place_macro_diodes $antenna_diode $macro_diode_pin_reach $macro_diode_gate_reach $report_dir/macro_diodes.txt
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion_diodes.rpt
estimate_parasitics -global_routing
report_slack $report_dir/timing_grt_repair.txt "func mode after repair at global route and the SRAMs' antenna diodes, global route parasitics"
save_stage grt

# antennas
# the clock trunk and the host output nets were kept from repair until now, and diodes must reach them too
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}
set_repair_antenna_limits
repair_antennas $antenna_diode -iterations 5
restore_kit_antenna_limits
check_placement -verbose

# decap in the row gaps
# decap cells go in before detailed routing, where they route clean, and raise the Activ and GatPoly density over that of plain fill
# every gap keeps the width of an antenna diode free for the repairs after detailed routing, and the rest of it is filled at the finish
set block [ord::get_db_block]
set decap_master [[ord::get_db] findMaster $decap_cell]
set decap_width [$decap_master getWidth]
set reserve [[[ord::get_db] findMaster $antenna_diode] getWidth]
set rows [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || ![string match CORE* [[$inst getMaster] getType]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set decaps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set occupied {}
    if {[dict exists $rows [$box yMin]]} {
        foreach span [dict get $rows [$box yMin]] {
            if {[lindex $span 1] > [$box xMin] && [lindex $span 0] < [$box xMax]} { lappend occupied $span }
        }
    }
    set free_from [$box xMin]
    foreach span [concat [lsort -integer -index 0 $occupied] [list [list [$box xMax] [$box xMax]]]] {
        lassign $span left right
        set left [expr {min($left, [$box xMax])}]
        set count [expr {max(0, ($left - $free_from - $reserve) / $decap_width)}]
        for {set index 0} {$index < $count} {incr index} {
            set decap [odb::dbInst_create $block $decap_master DECAP_$decaps]
            $decap setOrient [$row getOrient]
            $decap setLocation [expr {$free_from + $index * $decap_width}] [$box yMin]
            $decap setPlacementStatus PLACED
            incr decaps
        }
        set free_from [expr {max($free_from, $right)}]
    }
}
puts "decap cells: $decaps"
global_connect
check_placement -verbose

# detailed route
file delete $report_dir/route_drc.rpt
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# antennas left by the detailed router, repaired to the flow's limits and rerouted a few rounds (flow/setup.tcl)
repair_routed_antennas $report_dir/route_antennas $report_dir/route_drc.rpt

# routing guards
check_routing $report_dir/route_drc.rpt $report_dir/route_opens.rpt route_failed
save_stage route
