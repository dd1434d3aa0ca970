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
set skew_target 0.35
set balance_buffer sg13g2_buf_1
set balance_step 0.12
set gate_rounds 2
set gate_route_offset 0.2
set balance_rounds 3
set setup_margin 0.3
set hold_margin 0.1
set repair_margin 20
set scan_enable_delay sg13g2_dlygate4sd3_1
set transmit_delay_cells 3

# routing and finishing
set antenna_diode sg13g2_antennanp
set antenna_rounds 3
set decap_cell sg13g2_decap_8
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set eco_setup_margin 0.15
set eco_hold_margin 0.1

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

proc read_timing {{corners {slow}}} {
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        foreach library [corner_libraries $corner] {
            if {[llength $corners] > 1} { read_liberty -corner $corner $library } else { read_liberty $library }
        }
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

proc set_layer_settings {} {
    global platform_dir min_routing_layer max_routing_layer min_clock_layer layer_adjustment
    source $platform_dir/setRC.tcl
    # the non-leaf clock nets are routed on Metal4 and Metal5, so clock wires are estimated as Metal4 rather than with the platform's mean clock wire
    set_wire_rc -clock -layer $min_clock_layer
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
