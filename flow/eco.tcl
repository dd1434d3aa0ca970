source flow/setup.tcl
source flow/macro_diodes.tcl
load_stage route {slow fast}
set_layer_settings
set_dont_use $dont_use_cells
file mkdir $report_dir
set block [ord::get_db_block]

# extracted parasitics at both corners
read_extracted_parasitics $build_dir/route.odb $build_dir/eco_routed.spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source constraints/flow.tcl
read_corner_parasitics $build_dir/eco_routed.spef
report_slack $report_dir/timing_eco_before.txt "func mode on the routed database before the ECO, extracted parasitics"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/timing_eco_before.txt

# host output nets stay unbuffered
foreach bterm [$block getBTerms] {
    if {![string match hout_* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set input [[$iterm getInst] findITerm c2p]
        if {$input ne "NULL"} { [$input getNet] setDoNotTouch 1 }
    }
}

proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# repair rounds
# rerouting the nets that a round touched can lengthen other nets of the same cells, which then miss a capacitance limit that only the extracted wiring shows (three buffer outputs in run full-4), so a further round repairs what the previous one's route left
# a buffer that a round puts on a net it reads as short can end on a long detour and slow a path by a nanosecond (fanout27265 in run full-6, 211 fF on a buf_1, setup -0.424 ns), so a setup or hold miss on the extracted wiring also calls a further round
set eco_rounds 3
for {set eco_round 1} {$eco_round <= $eco_rounds} {incr eco_round} {
    if {$eco_round > 1} {
        read_extracted_parasitics $build_dir/eco.odb $build_dir/eco_routed.spef
        report_check_types -max_slew -max_capacitance -violators -no_line_splits > $report_dir/eco_electrical_round_$eco_round.txt
        set misses [electrical_misses $report_dir/eco_electrical_round_$eco_round.txt]
        set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
        puts [format "eco round %d: %d slew or capacitance misses, setup %.3f ns, hold %.3f ns on the extracted wiring" \
            $eco_round [llength $misses] $setup_slack $hold_slack]
        if {![llength $misses] && $setup_slack >= 0 && $hold_slack >= 0} break
    }

    # decap out of the way
    # the decap cells fill the row gaps, so they are taken out for the repair and put back afterwards wherever no new or moved cell has taken their place
    set decap_spots {}
    foreach inst [$block getInsts] {
        if {![string match DECAP_* [$inst getName]]} continue
        lappend decap_spots [list [$inst getName] [$inst getMaster] [$inst getOrient] {*}[$inst getLocation]]
        odb::dbInst_destroy $inst
    }

    # routed state
    set placed_before [dict create]
    foreach inst [$block getInsts] {
        dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins_before [$net getName] [net_pins $net]
    }

    # clock branches on the extracted wiring
    # the tree is balanced on a global-route estimate, and an upper branch whose routed wire is much longer than estimated comes out late with a slow edge (clkbuf_4_10_0_clock_tap_net in run full-8: 0.31 ns of slew, its leaves 0.26 ns later than the estimate and the skew 0.71 ns), so in the first round every tree buffer that drives further tree buffers or clock gates with an extracted slew above the limit is swapped for the larger buffer, before any other repair (on run full-8's routed database, 25 buffers above 0.16 ns timed on its extracted wiring before rerouting, gave a skew of 0.469 ns and an insertion delay of 3.045 ns, against 0.706 and 3.308; on trial gating-2's, with clock gates counted as branches, 10 buffers gave 0.482 and 3.123 ns, against 0.715 and 3.406)
    if {$eco_round == 1} {
        set upsized 0
        set clock_upsize {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[$inst isDoNotTouch] || [[$inst getMaster] getName] ni $tree_buffers} continue
            set branches 0
            foreach iterm [$net getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                if {[$iterm isInputSignal] && ($master in [concat $tree_buffers $leaf_sizes $eco_clock_upsize_buffer] || [string match sg13g2_*lgcp_* $master])} { incr branches }
            }
            if {!$branches} continue
            set slew [get_property [get_pins [$inst getName]/X] slew_max_rise]
            if {$slew <= $eco_clock_slew} continue
            puts [format "eco clock upsize: %s %s -> %s, slew %.3f ns" [$inst getName] [[$inst getMaster] getName] $eco_clock_upsize_buffer $slew]
            lappend clock_upsize [$inst getName]
        }
        foreach name $clock_upsize {
            replace_cell [get_cells $name] $eco_clock_upsize_buffer
            incr upsized
        }
        puts "eco clock buffers upsized: $upsized"
    }

    # transmitter data registers
    # the flow's view leaves the forwarded-clock outputs out of repair (constraints/flow.tcl), and each tx_data register drives its pad from the sequencer across the core: in run full-10 the Q of tx_data[3] carried 222 fF of routed wire with sg13g2_sdfrbpq_1 (1.30 ns) and missed sign-off's output setup at the slow corner by 0.025 ns, tx_data[2] kept +0.045 ns; timed as sign-off on that run's extracted wiring, drive strength 2 on all four gave +0.531 and +0.661 ns, and +0.517 and +0.473 ns of hold at the fast corner, so in the first round the four registers take the stronger cell
    if {$eco_round == 1} {
        set transmit_sized 0
        foreach inst [$block getInsts] {
            if {![regexp {^u_core/u_sequencer/tx_data\\?\[[0-9]\\?\]_reg$} [$inst getName]]} continue
            if {[[$inst getMaster] getName] ne $transmit_register} {
                puts "eco transmit register: [$inst getName] [[$inst getMaster] getName] -> $transmit_register"
                replace_cell [get_cells [$inst getName]] $transmit_register
            }
            incr transmit_sized
        }
        if {$transmit_sized != 4} { error "found $transmit_sized transmitter data registers, not 4" }
    }

    # repair on extracted parasitics
    # pin swaps and buffer removal change nets of cells that keep their place, which the rerouting below would miss, so both are left out
    # the resizer estimates every net that it creates or changes from its Steiner tree with the corner's RC, because without a source it takes them as bare pins (EST-0027) and leaves a weak buffer on a long wire
    global_route -start_incremental

    # clock balance on the extracted wiring
    # (inside the incremental global route, so that the balance buffers' nets are routed with the round's other changes)
    # the tree is balanced on a global-route estimate, and the routed wiring, the SRAM diodes on the macros' clock pins
    # and the upsizing above move its ends apart (run full-16: latest the report queue SRAM's clock pins and two host
    # assembler registers below two ungated heads, 3.044 and 3.022 ns, then 2.976 ns; earliest the host output registers,
    # whose branch buffer this round had upsized, 2.451 ns; skew 0.592 ns), so in the first round, timed on the extracted
    # wiring, the leaf buffer of the latest pin takes the next size up while that brings the latest arrival down, and then
    # each head whose pins all lie more than the target ahead of the latest gets balance buffers in front of it, as many as
    # the target needs and no more than keep its latest pin ahead of the latest arrival
    if {$eco_round == 1} {
        set leaf_upsized 0
        set sinks [clock_sinks clk]
        set latest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 0}]]
        while {$leaf_upsized < $eco_leaf_upsize_limit} {
            set late [lindex [lsort -real -decreasing -index 0 $sinks] 0]
            set leaf [lindex $late 1]
            if {[$leaf isDoNotTouch]} break
            set master [[$leaf getMaster] getName]
            set size [lsearch -exact $leaf_sizes $master]
            if {$size < 0 || $size == [llength $leaf_sizes] - 1} break
            replace_cell [get_cells [$leaf getName]] [lindex $leaf_sizes [expr {$size + 1}]]
            set trial [clock_sinks clk]
            set trial_latest [tcl::mathfunc::max {*}[lmap sink $trial {lindex $sink 0}]]
            if {$trial_latest > $latest - 0.005} {
                replace_cell [get_cells [$leaf getName]] $master
                break
            }
            puts [format "eco clock leaf upsize: %s %s -> %s, latest arrival %.3f -> %.3f ns" [$leaf getName] $master \
                [lindex $leaf_sizes [expr {$size + 1}]] $latest $trial_latest]
            set sinks $trial
            set latest $trial_latest
            incr leaf_upsized
        }
        set heads [dict create]
        foreach sink $sinks { dict lappend heads [lindex $sink 2] [lindex $sink 0] }
        set balance_master [[ord::get_db] findMaster $balance_buffer]
        set trimmed 0
        set balance_added 0
        dict for {head arrivals} $heads {
            set input [trimmable_clock_head $head $tree_buffers]
            if {$input eq "NULL"} continue
            set room [expr {int(($latest - [tcl::mathfunc::max {*}$arrivals]) / $balance_step)}]
            set need [expr {int(ceil(($latest - $eco_skew_target - [tcl::mathfunc::min {*}$arrivals]) / $balance_step))}]
            if {min($room, $need) <= 0} continue
            incr balance_added [insert_clock_delay $input [expr {min($room, $need)}] $balance_master eco_clock_balance]
            incr trimmed
        }
        set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 0}]]
        puts [format "eco clock balance: %d leaf buffers upsized, latest %.3f ns, earliest %.3f ns before balance, %d heads with %d balance buffers" \
            $leaf_upsized $latest $earliest $trimmed $balance_added]
    }

    est::set_parasitics_src placement
    repair_design -slew_margin $repair_margin -cap_margin $repair_margin

    # extracted misses left by the resizer
    # the Steiner estimate doesn't see a route that global routing took far round a crowded area, so a driver that still breaks a slew or capacitance limit on its extracted wiring gets a buffer halfway between it and its loads
    report_check_types -max_slew -max_capacitance -violators -no_line_splits > $report_dir/eco_electrical_before_split.txt
    set nets {}
    foreach miss [electrical_misses $report_dir/eco_electrical_before_split.txt] {
        set net [[lindex $miss 1] net]
        if {$net ne "NULL" && $net ni $nets && ![sta::is_clock [lindex $miss 1]]} { lappend nets $net }
    }
    set split 0
    foreach net $nets {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]]} continue
        set driver {}
        set loads {}
        foreach iterm [$db_net getITerms] {
            set box [$iterm getBBox]
            set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[$iterm isOutputSignal]} { set driver $point } else { lappend loads $point }
        }
        if {![llength $driver] || ![llength $loads]} continue
        set x [expr {([lindex $driver 0] + [tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]) / 2}]
        set y [expr {([lindex $driver 1] + [tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]) / 2}]
        insert_buffer -net $net -buffer_cell $eco_split_buffer -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_split -net_name eco_split_net
        puts "eco split: [$db_net getName]"
        incr split
    }
    puts "eco nets split: $split"

    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
    repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_buffer_removal -skip_gate_cloning

    # antenna diodes for the SRAM pins and the gates that the repair left without one beside them (flow/macro_diodes.tcl)
    place_macro_diodes $antenna_diode $macro_diode_pin_reach $macro_diode_gate_reach $report_dir/eco_macro_diodes_$eco_round.txt

    # new and resized cells into free sites
    # every cell that the repair left alone is locked, so the legalizer moves only the new and resized ones
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $now} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    puts "eco cells new or changed: [llength $changed]"

    # decap back in the gaps that are still free
    set taken {}
    foreach inst $changed {
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set restored 0
    foreach spot $decap_spots {
        lassign $spot name master orient x y
        set x1 [expr {$x + [$master getWidth]}]
        set y1 [expr {$y + [$master getHeight]}]
        set free 1
        foreach box $taken {
            lassign $box bx0 by0 bx1 by1
            if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
                set free 0
                break
            }
        }
        if {!$free} continue
        set decap [odb::dbInst_create $block $master $name]
        $decap setOrient $orient
        $decap setLocation $x $y
        $decap setPlacementStatus PLACED
        incr restored
    }
    puts "decap cells put back: $restored of [llength $decap_spots]"
    global_connect

    # wires of every net whose pins changed or whose cells moved are rerouted
    set moved [dict create]
    foreach inst $changed { dict set moved [$inst getName] 1 }
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        set dirty [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
        if {!$dirty} {
            foreach iterm [$net getITerms] {
                if {[dict exists $moved [[$iterm getInst] getName]]} {
                    set dirty 1
                    break
                }
            }
        }
        if {$dirty} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "nets rerouted: $rerouted"
    global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

    # detailed route and antennas
    detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
    repair_routed_antennas $report_dir/eco_antennas_$eco_round $report_dir/eco_drc.rpt

    # clock trunk afresh
    # the incremental detailed route also rips up the trunk nets and can leave their double-width wiring open (clock_trunk_1_net in run full-3), so every net with a non-default rule is routed again from scratch
    global_route -start_incremental
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        puts "trunk net rerouted: [$net getName]"
    }
    global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_trunk.rpt
    file delete $report_dir/eco_trunk_drc.rpt
    detailed_route -output_drc $report_dir/eco_trunk_drc.rpt -verbose 1

    # the trunk nets' new wiring is checked at the repair limits too and counted, for the GDS antenna check to judge
    set_repair_antenna_limits
    set trunk_found [check_antennas -report_file $report_dir/eco_antennas_${eco_round}_trunk.rpt]
    restore_kit_antenna_limits
    puts "antennas after the trunk route: $trunk_found nets over the repair limit"

    # routing guards
    check_routing $report_dir/eco_trunk_drc.rpt $report_dir/eco_opens.rpt eco_failed
    save_stage eco
}

# extracted timing after the ECO
read_extracted_parasitics $build_dir/eco.odb $build_dir/eco_routed.spef
report_slack $report_dir/timing_eco.txt "func mode after the ECO, extracted parasitics"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/timing_eco.txt
