source flow/setup.tcl
read_physical
read_timing
read_verilog $build_dir/synth.v
link_design $design_name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap {value grid {origin 0}} {
    return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

proc bus {name bits} {
    return [lmap bit $bits {string cat $name \[ $bit \]}]
}

proc instances_of {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# synthesis buffers
# the clock buffers of tx_clk and hout_clk and the delay cells of the host outputs are part of the design, so they stay
foreach inst [$block getInsts] {
    if {[string match *u_tx_clock_buffer/* [$inst getName]] || [string match u_hout_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
remove_buffers

# core size from utilization
# flops are counted at the size of their scan twins, since scan replacement follows the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} { set master $twin }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    switch -glob [$master getType] {
        CORE* { set cell_area [expr {$cell_area + $area}] }
        BLOCK* { set macro_area [expr {$macro_area + $area}] }
    }
}
set sized_cell_area [expr {max($cell_area, $planned_cell_area)}]

# die and core
# the outline was fixed at RTL freeze from 53% starting utilization, so the die stays 2,672 um square and the core takes all that the pad ring leaves
set die_side 2672.0
set pad_master [[ord::get_db] findMaster sg13g2_IOPadIn]
set corner_master [[ord::get_db] findMaster sg13g2_Corner]
set pad_width [microns [$pad_master getWidth]]
set pad_depth [microns [$pad_master getHeight]]
set corner_size [microns [$corner_master getWidth]]
set ring_inside [expr {$io_offset + $pad_depth + $core_ring_clearance}]
set pad_span [expr {$pad_sites * $pad_width}]
set pad_gap [expr {($die_side - 2 * $io_offset - 2 * $corner_size - $pad_span) / ($pad_sites + 1.0)}]
if {$pad_gap < $min_pad_gap} { error "pads do not fit a die of $die_side um" }
set core_width [snap [expr {$die_side - 2 * $ring_inside}] $site_width]
set core_height [snap [expr {$die_side - 2 * $ring_inside}] $row_height]
if {($sized_cell_area + $macro_area) / ($core_width * $core_height) > $core_utilization + 0.05} {
    error "the netlist needs more than the fixed core of $core_width x $core_height um"
}
set core_x [snap [expr {($die_side - $core_width) / 2}] $site_width]
set core_y [snap [expr {($die_side - $core_height) / 2}] $row_height]

initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
    -site $place_site

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# pad ring, north and west sides from the northwest corner, east from the northeast, south from the southwest
set pad_order(north) [concat IOVSS IOVDD hin_valid [bus hin_data {15 14 13 12 11 10 9}] VDD hin_clk VSS \
    [bus hin_data {8 7 6 5 4 3 2 1 0}] IOVSS]
set pad_order(east) [concat clk hout_clk hout_valid [bus hout_data {15 14 13 12 11 10 9 8 7 6 5 4 3 2 1 0}] VDD VSS IOVSS IOVDD]
set pad_order(west) [concat [bus adc_ratio {9 8 7 6 5 4 3 2 1 0}] VDD adc_clk VSS [bus adc_sum {9 8 7 6 5 4 3 2 1 0}]]
set pad_order(south) [concat IOVSS IOVDD tx_clk [bus tx_data {3 2 1 0}] VDD VSS IOVDD rst_n test_mode IOVDD \
    IOVSS VDD VSS tck tms tdi tdo trst_n IOVDD IOVSS]

# supply pads whose names carry a side go to that side
set supply_pads(VDD) [lmap pad [instances_of sg13g2_IOPadVdd] {$pad getName}]
set supply_pads(VSS) [lmap pad [instances_of sg13g2_IOPadVss] {$pad getName}]
set supply_pads(IOVDD) [lmap pad [instances_of sg13g2_IOPadIOVdd] {$pad getName}]
set supply_pads(IOVSS) [lmap pad [instances_of sg13g2_IOPadIOVss] {$pad getName}]

proc pad_of_port {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { error "port $port is missing from the netlist" }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match PAD* [[[$iterm getInst] getMaster] getType]] && [[$iterm getMTerm] getName] eq "pad"} {
            return [$iterm getInst]
        }
    }
    error "port $port reaches no pad"
}

# pad supplies, with a terminal on every supply pad
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
foreach {net type} {VDD POWER VSS GROUND IOVDD POWER IOVSS GROUND} {
    set supply [$block findNet $net]
    $supply setSpecial
    $supply setSigType $type
    if {[$block findBTerm $net] eq "NULL"} {
        set terminal [odb::dbBTerm_create $supply $net]
        $terminal setIoType INOUT
        $terminal setSigType $type
    }
}

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

set pad_count 0
foreach side {north east south west} {
    set row IO_[string toupper $side]
    set position 0
    foreach name $pad_order($side) {
        if {[info exists supply_pads($name)]} {
            set index [lsearch -glob $supply_pads($name) *_${side}*]
            if {$index < 0} { set index 0 }
            set pad [lindex $supply_pads($name) $index]
            set supply_pads($name) [lreplace $supply_pads($name) $index $index]
            if {$pad eq ""} { error "too few $name pads in the netlist" }
        } else {
            set pad [[pad_of_port $name] getName]
        }
        set along [expr {$io_offset + $corner_size + ($position + 1) * $pad_gap + $position * $pad_width}]
        if {$side in {east west}} { set along [expr {$die_side - $along - $pad_width}] }
        place_pad -row $row -location $along $pad
        incr position
        incr pad_count
    }
}
foreach name [array names supply_pads] {
    if {[llength $supply_pads($name)]} { error "[llength $supply_pads($name)] $name pads have no place in the ring" }
}

place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
    place_io_fill -row IO_$side sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
        sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
set bondpad_size [microns [[[ord::get_db] findMaster bondpad_70x70] getHeight]]
# place_bondpad looks instances up by STA pattern, which misses names with escaped brackets
pad::place_bondpads [pad::find_master bondpad_70x70] [instances_of sg13g2_IOPad*] R0 \
    [ord::microns_to_dbu 5.0] [ord::microns_to_dbu [expr {-$bondpad_size}]]
remove_io_rows

# macro placement, in core coordinates
proc macro_named {master pattern} {
    foreach inst [instances_of $master] {
        if {[string match $pattern [$inst getName]]} { return $inst }
    }
    error "no $master instance matches $pattern"
}

proc size_of {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

set target_lo [macro_named RM_IHPSG13_1P_1024x64_c2_bm_bist *u_target_lo/*]
set target_hi [macro_named RM_IHPSG13_1P_1024x64_c2_bm_bist *u_target_hi/*]
set plan0 [macro_named RM_IHPSG13_1P_512x32_c2_bm_bist *u_plan0/*]
set plan1 [macro_named RM_IHPSG13_1P_512x32_c2_bm_bist *u_plan1/*]
set delay_line [macro_named RM_IHPSG13_2P_256x32_c2_bm_bist *u_delay_line/*]
set report_queue [macro_named RM_IHPSG13_2P_512x32_c2_bm_bist *u_report_queue/*]
set reply_buffers {}
foreach inst [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist] {
    if {![regexp {gen_decoder\\?\[(\d+)\\?\]} [$inst getName] -> index]} { error "reply buffer [$inst getName] has no decoder index" }
    lappend reply_buffers [list $index $inst]
}
set reply_buffers [lsort -integer -index 0 $reply_buffers]
if {[llength $reply_buffers] > 4} { error "the west band holds four reply buffers, the netlist has [llength $reply_buffers]" }

# west band, delay line at mid height with buffers 0 and 1 above it and 2 and 3 below
lassign [size_of $delay_line] line_width line_height
lassign [size_of [lindex $reply_buffers 0 1]] buffer_width buffer_height
set band_x [expr {$front_end_width + $macro_halo}]
set line_y [expr {($core_height - $line_height) / 2}]
set slab_above [expr {($core_height - $line_y - $line_height - 2 * $buffer_height - 4 * $macro_halo) / 2}]
set slab_below [expr {($line_y - 2 * $buffer_height - 4 * $macro_halo) / 2}]
set slot_y [list [expr {$core_height - $buffer_height}] \
    [expr {$line_y + $line_height + 2 * $macro_halo + $slab_above}] \
    [expr {$buffer_height + 2 * $macro_halo + $slab_below}] \
    0.0]
set slot_orient {R0 R0 MX MX}
set placement [list [list $delay_line $band_x $line_y R0]]
foreach entry $reply_buffers {
    lassign $entry index inst
    lappend placement [list $inst $band_x [lindex $slot_y $index] [lindex $slot_orient $index]]
}

# target file pair across the packer channel
lassign [size_of $target_hi] target_width target_height
set target_x [expr {$core_width - $east_strip - $target_width}]
set target_hi_y [expr {$core_height - $north_strip - $target_height}]
set target_lo_y [expr {$target_hi_y - $target_channel - $target_height}]
lappend placement [list $target_hi $target_x $target_hi_y R0] [list $target_lo $target_x $target_lo_y MX]

# plan pair at the south edge, report queue above them
lassign [size_of $plan0] plan_width plan_height
set plan_x [expr {$band_x + $buffer_width + 2 * $macro_halo}]
set plan_y $south_channel
lappend placement [list $plan0 $plan_x $plan_y R0] \
    [list $plan1 [expr {$plan_x + $plan_width + 2 * $macro_halo}] $plan_y R0]
lassign [size_of $report_queue] queue_width queue_height
set queue_y [expr {$plan_y + $plan_height + 2 * $macro_halo}]
lappend placement [list $report_queue [expr {$core_width - $east_strip - $queue_width}] $queue_y MX]

set core_box [$block getCoreArea]
set origin_x [microns [$core_box xMin]]
set origin_y [microns [$core_box yMin]]
foreach entry $placement {
    lassign $entry inst x y orient
    set x [snap [expr {$origin_x + $x}] $site_width $origin_x]
    set y [snap [expr {$origin_y + $y}] $row_height $origin_y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [expr {round($macro_halo * $dbu)}] [expr {round($macro_halo * $dbu)}] \
        [expr {round($macro_halo * $dbu)}] [expr {round($macro_halo * $dbu)}]
}

# macros inside the core and apart
set boxes {}
foreach entry $placement {
    set box [[lindex $entry 0] getBBox]
    set name [[lindex $entry 0] getName]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "$name lies outside the core"
    }
    foreach other $boxes {
        lassign $other other_name other_box
        set gap [expr {max([$box xMin] - [$other_box xMax], [$other_box xMin] - [$box xMax], [$box yMin] - [$other_box yMax], [$other_box yMin] - [$box yMax])}]
        if {$gap < round(2 * $macro_halo * $dbu) - round($row_height * $dbu)} {
            error "$name and $other_name are [microns $gap] um apart, closer than their halos"
        }
    }
    lappend boxes [list $name $box]
}

# rows clear of macros and halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# soft blockages in narrow channels between macros
foreach first $boxes {
    foreach second $boxes {
        lassign $first first_name a
        lassign $second second_name b
        if {[string compare $first_name $second_name] >= 0} continue
        set x_low [expr {max([$a xMin], [$b xMin])}]
        set x_high [expr {min([$a xMax], [$b xMax])}]
        set y_low [expr {max([$a yMin], [$b yMin])}]
        set y_high [expr {min([$a yMax], [$b yMax])}]
        set limit [expr {round($channel_blockage_limit * $dbu)}]
        set span [expr {round(2 * $macro_halo * $dbu)}]
        if {$x_high - $x_low >= $span && $y_low > $y_high && $y_low - $y_high <= $limit} {
            set region [list $x_low $y_high $x_high $y_low]
        } elseif {$y_high - $y_low >= $span && $x_low > $x_high && $x_low - $x_high <= $limit} {
            set region [list $x_high $y_low $x_low $y_high]
        } else {
            continue
        }
        create_blockage -region [lmap value $region {microns $value}] -soft
    }
}

# tie cells beside their loads
foreach {cell pin} [concat $tie_high $tie_low] {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout $library/$cell/$pin
}

# record
file mkdir $report_dir
set report [open $report_dir/floorplan.txt w]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" $die_side $die_side \
    [microns [$core_box dx]] [microns [$core_box dy]] $origin_x $origin_y]
puts $report [format "cell area %.0f um2 with scan flops (sized from %.0f), macro area %.0f um2, utilization %.1f%%" \
    $cell_area $sized_cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ([microns [$core_box dx]] * [microns [$core_box dy]])}]]
puts $report "pads placed $pad_count, gap between pads $pad_gap um"
foreach entry $placement {
    set inst [lindex $entry 0]
    set box [$inst getBBox]
    puts $report [format "%-60s %-34s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [expr {[microns [$box xMin]] - $origin_x}] [expr {[microns [$box yMin]] - $origin_y}] \
        [expr {[microns [$box xMax]] - $origin_x}] [expr {[microns [$box yMax]] - $origin_y}]]
}
close $report

save_stage floorplan
