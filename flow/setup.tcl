set design_name rocs_chip
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/rocs_chip"}]
set report_dir $build_dir/reports
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# libraries
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef]
set sram_masters {
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}
set corner_suffix(slow) {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
set corner_suffix(typ) {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
set corner_suffix(fast) {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}

# parasitics
# the extraction rules are nominal, and each corner takes their capacitance scaled as sign-off does (max RC at slow, min RC at fast)
set extraction_rules $platform_dir/rcx_patterns.rules
array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# synthesis
set clock_period_ps 10000
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set abc_driver_cell sg13g2_buf_4
set abc_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# floorplan
set core_utilization 0.53
set planned_cell_area [expr {[info exists ::env(PLANNED_CELL_AREA)] ? $::env(PLANNED_CELL_AREA) : 0}]
set pad_sites 23
set io_offset 140
set min_pad_gap 1
set core_ring_clearance 32
set place_site CoreSite
set row_height 3.78
set site_width 0.48
set macro_halo 30
set channel_blockage_limit 150
set min_row_width 20
set west_band_width 880
set front_end_width 120
set target_channel 330
set north_strip 100
set south_channel 120
set east_strip 60

# power grid
set ring_width 10.0
set ring_spacing 2.0
set ring_offset 4.5
set rail_width 0.44
set top1_width 6.0
set top1_pitch 75.6
set top1_offset 18.9
set top2_width 6.0
set top2_pitch 37.8
set top2_offset 18.9
set macro_strap_width 2.4
set macro_strap_pitch 30.0

# placement and routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set min_clock_layer Metal4
set place_density 0.60
set track_x_pitch 0.48
set track_y_pitch 0.42
array set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set host_isolation_buffer sg13g2_buf_2
set enable_fanout 8
set enable_tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set enable_tree_kept_levels 2
set fanout_tree_buffers {sg13g2_buf_2 sg13g2_buf_4}

# clock tree
set trunk_buffer sg13g2_buf_16
set trunk_spacing 700
set trunk_decap sg13g2_decap_8
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8}
set tree_root_buffer sg13g2_buf_8
set leaf_fanout 8
set leaf_diameter 60
set leaf_reach 120
set tree_buffer_distance 400
set skew_target 0.45
set balance_buffer sg13g2_buf_1
set balance_step 0.12
set balance_rounds 3
set gated_leaf_buffer sg13g2_buf_4
set ungated_head_buffer sg13g2_buf_2
set leaf_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set leaf_slew_target 0.16
set head_diameter 150
set setup_margin 0.3
set hold_margin 0.1
set repair_margin 20
set scan_enable_delay sg13g2_dlygate4sd3_1
set transmit_delay_cells 3

# routing and finishing
set antenna_diode sg13g2_antennanp
set antenna_rounds 5
set decap_cell sg13g2_decap_8
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set eco_split_buffer sg13g2_buf_4
# release 1.1 ended at +0.188 ns of setup with a margin of 0.15 ns; release 1.2 asks for at least +0.2 ns at the slow corner in func and bist
set eco_setup_margin 0.25
set eco_hold_margin 0.1
set eco_clock_slew 0.16
set eco_clock_upsize_buffer sg13g2_buf_16
set transmit_register sg13g2_sdfrbpq_2
# clock balance in the first ECO round (flow/eco.tcl): at most this many leaf buffers upsized, and the heads trimmed to this skew
# the requirements ask for a skew of clk of 0.6 ns at most and the README's target table for 0.578 ns
set eco_leaf_upsize_limit 8
set eco_skew_target 0.50

# the PDK's SRAM views come first: the platform's copy of the 1024x64 Liberty gives max_capacitance in farads under a pF unit
proc kit_view {name kind corner} {
    global platform_dir sram_dir corner_suffix
    set suffix [lindex $corner_suffix($corner) 2]
    foreach folder [list $sram_dir $platform_dir] {
        set file [expr {$kind eq "lef" ? "$folder/lef/$name.lef" : "$folder/lib/${name}_$suffix.lib"}]
        if {[file exists $file]} { return $file }
    }
    error "no $kind view of $name for the $corner corner"
}

proc corner_libraries {corner} {
    global platform_dir corner_suffix sram_masters
    lassign $corner_suffix($corner) cells pads
    set libraries [list $platform_dir/lib/sg13g2_stdcell_$cells.lib $platform_dir/lib/sg13g2_io_$pads.lib]
    foreach master $sram_masters { lappend libraries [kit_view $master lib $corner] }
    return $libraries
}

proc read_physical {} {
    global tech_lef cell_lefs sram_masters thread_count
    set_thread_count $thread_count
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach master $sram_masters { read_lef [kit_view $master lef slow] }
}

# corners are always named, so that parasitics can be set for each one
proc read_timing {{corners {slow}}} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach library [corner_libraries $corner] { read_liberty -corner $corner $library }
    }
}

proc load_stage {stage {corners {slow}}} {
    global build_dir thread_count
    set_thread_count $thread_count
    read_db $build_dir/$stage.odb
    read_timing $corners
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
}

# cut resistances of the technology LEF
proc kit_cut_resistance {} {
    global tech_lef
    set handle [open $tech_lef]
    set layer ""
    set cut 0
    set found [dict create]
    while {[gets $handle line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            LAYER {
                set layer [expr {[llength $words] == 2 ? [lindex $words 1] : ""}]
                set cut 0
            }
            TYPE { set cut [expr {[lindex $words 1] eq "CUT"}] }
            END { set layer "" }
            RESISTANCE {
                if {$layer eq "" || !$cut} continue
                set ohms [lindex $words 1]
                if {![string is double -strict $ohms]} { error "$tech_lef: unparsed resistance of $layer" }
                dict set found $layer $ohms
            }
        }
    }
    close $handle
    if {![dict exists $found Via1]} { error "$tech_lef gives no cut resistance" }
    return $found
}

proc set_layer_settings {} {
    global platform_dir min_routing_layer max_routing_layer min_clock_layer layer_adjustment capacitance_scale
    source $platform_dir/setRC.tcl

    # the platform's RC file writes a tenth of the kit's via resistance into the database, which extraction would then use, so the kit's values are put back for both
    set tech [ord::get_db_tech]
    dict for {layer ohms} [kit_cut_resistance] {
        if {[[$tech findLayer $layer] getRoutingLevel] == 0 && $layer ne "Cont"} {
            set_layer_rc -via $layer -resistance [sta::resistance_sta_ui $ohms]
        }
        [$tech findLayer $layer] setResistance $ohms
    }

    # estimated capacitance scaled for each corner
    set first [sta::find_scene [lindex [sta::scenes] 0]]
    set signal_resistance [est::wire_signal_resistance $first]
    set signal_capacitance [est::wire_signal_capacitance $first]
    foreach corner [sta::scenes] {
        if {![info exists capacitance_scale($corner)]} { error "no capacitance scale for the corner $corner" }
        set scale $capacitance_scale($corner)
        set scene [sta::find_scene $corner]
        foreach layer [$tech getLayers] {
            if {[$layer getRoutingLevel] == 0} continue
            set resistance [est::layer_resistance $layer $scene]
            set capacitance [est::layer_capacitance $layer $scene]
            if {$resistance <= 0 || $capacitance <= 0} continue
            set_layer_rc -corner $corner -layer [$layer getName] \
                -resistance [sta::resistance_sta_ui [expr {$resistance * 1e-6}]] \
                -capacitance [sta::capacitance_sta_ui [expr {$capacitance * $scale * 1e-6}]]
        }
        set_wire_rc -corner $corner -signal -resistance [sta::resistance_sta_ui [expr {$signal_resistance * 1e-6}]] \
            -capacitance [sta::capacitance_sta_ui [expr {$signal_capacitance * $scale * 1e-6}]]
        # the non-leaf clock nets are routed on Metal4 and Metal5, so clock wires are estimated as Metal4 rather than with the platform's mean clock wire
        set_wire_rc -corner $corner -clock -layer $min_clock_layer
    }

    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    foreach layer [array names layer_adjustment] {
        set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
    }
}

# worst slack at every corner, overall and for each clock
proc report_slack {file title} {
    set report [open $file w]
    puts $report $title
    foreach corner [sta::scenes] {
        set scene [sta::find_scene $corner]
        puts $report [format "%-5s setup WNS %7.3f ns TNS %9.3f ns, hold WNS %7.3f ns TNS %9.3f ns" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
        foreach clock [all_clocks] {
            set slacks {}
            foreach delay {max min} {
                set path [lindex [find_timing_paths -path_group [get_name $clock] -scenes $corner -path_delay $delay -group_path_count 1] 0]
                lappend slacks [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
            }
            puts $report [format "      %-10s setup %8s hold %8s" [get_name $clock] {*}$slacks]
        }
    }
    close $report
}

# an SDC lookup that matches nothing stops the flow
proc read_constraints {file} {
    set lookups {get_ports get_pins get_cells get_nets get_clocks}
    foreach command $lookups {
        rename ::$command ::loose_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [uplevel 1 [list ::loose_COMMAND {*}$args]]
            if {![llength $found] && "-quiet" ni $args} { error "COMMAND $args matches nothing" }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach command $lookups {
        rename ::$command {}
        rename ::loose_$command ::$command
    }
    if {$failed} { error "$file: $message" }
}

# unconstrained endpoints, leaving out scan inputs that wait for stitching and forwarded clock ports
proc check_endpoints {report_file} {
    check_setup -verbose -unconstrained_endpoints > $report_file
    set waiting 0
    foreach inst [[ord::get_db_block] getInsts] {
        set scan_in [$inst findITerm SCD]
        if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL"} {
            set unstitched([string map {\\ {}} [$inst getName]]/SCD) 1
            incr waiting
        }
    }
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
    }
    set open {}
    set file [open $report_file]
    foreach line [split [read $file] "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match *: $line] || [string match Warning* $line]} continue
        if {[info exists unstitched($name)] || $name in $sources} continue
        lappend open $name
    }
    close $file
    if {[llength $open]} {
        error "[llength $open] unconstrained endpoints, first [lrange $open 0 4] (see $report_file)"
    }
    return $waiting
}

# extraction of a routed database, read back at every corner
# extraction rewrites the router's patches in the database that it runs on, which the detailed router then refuses as diagonal wires, so it runs in a session of its own on the written database
# the SPEF holds nominal capacitance, and each corner reads a copy whose C_UNIT carries its scale
proc read_extracted_parasitics {database spef} {
    global extraction_rules thread_count capacitance_scale
    set script_file [file rootname $spef]_extract.tcl
    set script [open $script_file w]
    puts $script "read_db $database"
    dict for {layer ohms} [kit_cut_resistance] {
        puts $script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
    }
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script "extract_parasitics -ext_model_file $extraction_rules"
    puts $script "write_spef $spef"
    close $script
    file delete $spef
    exec openroad -no_init -no_splash -threads $thread_count -exit $script_file >@ stdout 2>@ stderr
    if {![file exists $spef]} { error "extraction of $database wrote no $spef" }

    foreach corner [sta::scenes] {
        set copy [file rootname $spef]_$corner.spef
        set input [open $spef]
        set output [open $copy w]
        set scaled 0
        while {[gets $input line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                puts $output "*C_UNIT [expr {$value * $capacitance_scale($corner)}] $unit"
                set scaled 1
                break
            }
            puts $output $line
        }
        if {!$scaled} { error "$spef has no C_UNIT line" }
        fcopy $input $output
        close $input
        close $output
    }
    read_corner_parasitics $spef
}

# constraints that measure clock arrivals take them from the parasitics read before them, so the parasitics are read ahead of the constraints and again after them
proc read_corner_parasitics {spef} {
    foreach corner [sta::scenes] { read_spef -corner $corner [file rootname $spef]_$corner.spef }
}

# signal nets whose wiring doesn't join all of their pins
# the router's own connectivity check stops only on wiring that it routes itself, and an incremental route can leave a net it ripped up in pieces, so every net is traced from its shapes
proc open_nets {} {
    set block [ord::get_db_block]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set terms [concat [$net getITerms] [$net getBTerms]]
        if {[llength $terms] < 2} continue

        # pieces of metal, each with its node: one node for each wire shape or via and one for each pin
        set rects [dict create]
        set node 0
        foreach term $terms {
            foreach rect [term_rects $term] { dict lappend rects [lindex $rect 0] [list {*}[lrange $rect 1 end] $node] }
            incr node
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $paths begin $wire
            while {[$paths getNextPath $path]} {
                while {[$paths getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    if {[$shape isVia]} {
                        set point [$path_shape cget -point]
                        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                        foreach rect [via_rects $via] {
                            lassign $rect layer x0 y0 x1 y1
                            dict lappend rects $layer [list [expr {$x0 + [$point x]}] [expr {$y0 + [$point y]}] \
                                [expr {$x1 + [$point x]}] [expr {$y1 + [$point y]}] $node]
                        }
                    } else {
                        dict lappend rects [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $node]
                    }
                    incr node
                }
            }
        }

        # union of touching pieces on each layer
        array unset parent
        for {set index 0} {$index < $node} {incr index} { set parent($index) $index }
        dict for {layer pieces} $rects {
            set pieces [lsort -integer -index 0 $pieces]
            set count [llength $pieces]
            for {set i 0} {$i < $count} {incr i} {
                lassign [lindex $pieces $i] x0 y0 x1 y1 a
                for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                    lassign [lindex $pieces $j] u0 v0 u1 v1 b
                    if {$u0 > $x1} break
                    if {$v0 > $y1 || $v1 < $y0} continue
                    while {$parent($a) != $a} { set a $parent($a) }
                    while {$parent($b) != $b} { set b $parent($b) }
                    if {$a != $b} { set parent($b) $a }
                }
            }
        }

        # every pin must reach the first one
        set roots {}
        for {set index 0} {$index < [llength $terms]} {incr index} {
            set root $index
            while {$parent($root) != $root} { set root $parent($root) }
            lappend roots $root
        }
        if {[llength [lsort -unique $roots]] > 1} {
            set first [lindex $roots 0]
            set apart {}
            foreach term $terms root $roots {
                if {$root == $first} continue
                lappend apart [expr {[string match *BTerm* $term] ? [$term getName] : "[[$term getInst] getName]/[[$term getMTerm] getName]"}]
            }
            lappend found [list [$net getName] $apart]
        }
    }
    return $found
}

# pin shapes on routing layers, in the database's coordinates
proc term_rects {term} {
    set rects {}
    if {[string match *BTerm* $term]} {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] == 0} continue
                lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        return $rects
    }
    set transform [[$term getInst] getTransform]
    foreach pin [[$term getMTerm] getMPins] {
        foreach box [$pin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
            set low [odb::new_Point [$box xMin] [$box yMin]]
            set high [odb::new_Point [$box xMax] [$box yMax]]
            $transform apply $low
            $transform apply $high
            lappend rects [list [$layer getName] [expr {min([$low x], [$high x])}] [expr {min([$low y], [$high y])}] \
                [expr {max([$low x], [$high x])}] [expr {max([$low y], [$high y])}]]
        }
    }
    return $rects
}

# metal of a via around its origin
proc via_rects {via} {
    global via_metal
    if {![info exists via_metal($via)]} {
        set via_metal($via) {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] == 0} continue
            lappend via_metal($via) [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $via_metal($via)
}

# the last detailed route must leave no marker and every signal net whole, else the stage stops and keeps its database aside under another name
proc check_routing {drc_report opens_report failed_stage} {
    set failures {}
    set markers [drt::detailed_route_num_drvs]
    if {![file exists $drc_report]} {
        lappend failures "the detailed router wrote no marker report"
    } else {
        set handle [open $drc_report]
        set reported [regexp -all -line {^\s*violation type} [read $handle]]
        close $handle
        if {$markers || $reported} { lappend failures "$markers markers after the last detailed route, $reported in $drc_report" }
    }
    set opens [open_nets]
    set handle [open $opens_report w]
    foreach item $opens { puts $handle "[lindex $item 0]: [join [lindex $item 1] {, }] apart from the rest of the net" }
    close $handle
    if {[llength $opens]} { lappend failures "[llength $opens] signal nets open, first [lindex $opens 0 0] (see $opens_report)" }
    if {[llength $failures]} {
        save_stage $failed_stage
        error "routing check: [join $failures {; }]"
    }
    puts "routing check: no markers, no open nets"
}

# slew and capacitance misses of a violator report, as {kind pin slack}, leaving out the pads, whose board load is a listed exception
proc electrical_misses {file} {
    set handle [open $file]
    set kind ""
    set misses {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^max (slew|capacitance)} $line -> kind]} continue
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+(\S+)\s+\(VIOLATED\)} $line -> name slack]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { error "$file: no pin $name" }
        if {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isPad]} continue
        if {[info exists seen($kind,$name)]} continue
        set seen($kind,$name) 1
        lappend misses [list $kind $pin $slack]
    }
    close $handle
    return $misses
}

# clock pins and their heads
# a clock pin's head is the clone or ungated head above its leaf buffer, the host branch above the host leaves, else the leaf buffer itself
proc clock_head_of {leaf} {
    if {[string match clock_host_leaf_* [$leaf getName]]} { return [[ord::get_db_block] findInst clock_host_branch] }
    if {![string match clock_gated_leaf_* [$leaf getName]] && ![string match clock_ungated_leaf_* [$leaf getName]]} { return $leaf }
    return [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
}

# every register and macro clock pin that the clock reaches, as {arrival leaf head pin}, with the late rising arrival of the parasitics read
proc clock_sinks {clock_name} {
    set head_of [dict create]
    set sinks {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        if {$clock_name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
        set leaf [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
        if {![dict exists $head_of $leaf]} { dict set head_of $leaf [clock_head_of $leaf] }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} { error "no arrival at [get_full_name $pin]" }
        lappend sinks [list $arrival $leaf [dict get $head_of $leaf] $pin]
    }
    return $sinks
}

# the clock input of a head that balance buffers may go in front of, or NULL for the trunk, the tap and any head that drives further tree buffers
proc trimmable_clock_head {head tree_buffers} {
    set master [[$head getMaster] getName]
    set gate [string match sg13g2_*lgcp_* $master]
    set input [$head findITerm [expr {$gate ? "CLK" : "A"}]]
    if {$input eq "NULL" || [string match clock_trunk_* [$head getName]] || [$head getName] eq "clock_tap"} { return NULL }
    foreach iterm [[[$head findITerm [expr {$gate ? "GCLK" : "X"}]] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $tree_buffers && ![string match clock_*_leaf_* [[$iterm getInst] getName]]} { return NULL }
    }
    return $input
}

# a chain of count buffers of master in front of a clock input, placed at its cell and named prefix_N and prefix_net_N; returns count
proc insert_clock_delay {iterm count master prefix} {
    set block [ord::get_db_block]
    if {![info exists ::clock_delay_index($prefix)]} { set ::clock_delay_index($prefix) 0 }
    for {set index 0} {$index < $count} {incr index} {
        while {[$block findInst ${prefix}_$::clock_delay_index($prefix)] ne "NULL" || [$block findNet ${prefix}_net_$::clock_delay_index($prefix)] ne "NULL"} {
            incr ::clock_delay_index($prefix)
        }
        set parent [$iterm getNet]
        set buffer [odb::dbInst_create $block $master ${prefix}_$::clock_delay_index($prefix)]
        set net [odb::dbNet_create $block ${prefix}_net_$::clock_delay_index($prefix)]
        $net setSigType CLOCK
        set kept [$parent isDoNotTouch]
        $parent setDoNotTouch 0
        $iterm disconnect
        [$buffer findITerm A] connect $parent
        $parent setDoNotTouch $kept
        [$buffer findITerm X] connect $net
        $iterm connect $net
        $buffer setLocation {*}[[$iterm getInst] getLocation]
        $buffer setPlacementStatus PLACED
        incr ::clock_delay_index($prefix)
    }
    return $count
}

# antenna limits for repair
# check_antennas and repair_antennas read an SRAM through its abstract and leave out the cumulative ratio that its pin
# already carries inside it, which the SRAM's LEF states (ANTENNAMAXAREACAR: up to 82.4 against the kit's 200 on the
# two-port SRAMs), and they read a standard cell without its own Metal1 (up to 1.2 of the ratio, measured in the GDS on nets
# between standard cells); -ratio_margin scales only
# the partial-ratio rules, which this kit does not set, and so changes nothing here; the flow therefore lowers the
# cumulative limit of every level by the largest inside ratio of the SRAMs in use plus an allowance for the cells, for as
# long as it checks and repairs antennas, and puts the kit's limits back before it saves a stage
# the rule with a diffusion on the net (a diode or a driver joined at or below the level) stays the kit's, which is
# where the GDS antenna check counts a gate as protected too
set antenna_cell_allowance 10.0
proc sram_inside_ratio {} {
    global sram_masters
    set largest 0.0
    foreach master $sram_masters {
        set lef [kit_view $master lef slow]
        set handle [open $lef]
        set found 0
        foreach {-> ratio} [regexp -all -inline {ANTENNAMAXAREACAR\s+([0-9.eE+-]+)\s+LAYER} [read $handle]] {
            set largest [expr {max($largest, $ratio)}]
            incr found
        }
        close $handle
        if {!$found} { error "$lef states no ANTENNAMAXAREACAR" }
    }
    return $largest
}

proc set_repair_antenna_limits {} {
    global antenna_cell_allowance
    if {[info exists ::kit_antenna_limits]} { error "repair antenna limits are already set" }
    set ::kit_antenna_limits [dict create]
    set inside [sram_inside_ratio]
    set kit [[[[ord::get_db_tech] findLayer Metal2] getDefaultAntennaRule] getCAR]
    if {$kit <= 0} { error "Metal2 has no cumulative antenna limit" }
    set factor [expr {1.0 - ($inside + $antenna_cell_allowance) / $kit}]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {![$layer hasDefaultAntennaRule]} continue
        set rule [$layer getDefaultAntennaRule]
        if {[$rule getCAR] <= 0} continue
        dict set ::kit_antenna_limits [$layer getName] [$rule getCAR]
        $rule setCAR [expr {[$rule getCAR] * $factor}]
    }
    puts [format "antenna repair limit: %.1f on Metal2 (kit %.1f, SRAM inside ratio %.2f, cell allowance %.1f)" \
        [expr {$kit * $factor}] $kit $inside $antenna_cell_allowance]
}

proc restore_kit_antenna_limits {} {
    if {![info exists ::kit_antenna_limits]} { error "no repair antenna limits to take back" }
    dict for {name limit} $::kit_antenna_limits {
        [[[ord::get_db_tech] findLayer $name] getDefaultAntennaRule] setCAR $limit
    }
    unset ::kit_antenna_limits
}

# antenna rounds after a detailed route at the repair limits: repair and reroute while check_antennas finds a net, for at most
# antenna_rounds rounds; what is left is written to prefix_left.rpt, counted in the log, and judged by the GDS antenna check
proc repair_routed_antennas {prefix drc_report} {
    global antenna_diode antenna_rounds
    set_repair_antenna_limits
    for {set round 1} {[set found [check_antennas -report_file ${prefix}_$round.rpt]] && $round <= $antenna_rounds} {incr round} {
        puts "antenna round $round: $found nets over the repair limit"
        repair_antennas $antenna_diode -iterations 1
        detailed_route -output_drc $drc_report -verbose 1
    }
    file rename -force ${prefix}_$round.rpt ${prefix}_left.rpt
    restore_kit_antenna_limits
    set kit [check_antennas -report_file ${prefix}_kit.rpt]
    puts "antennas after [expr {$round - 1}] repair rounds: $found nets over the repair limit, $kit over the kit's limit"
}
