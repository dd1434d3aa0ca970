source [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/setup.tcl"}]

if {[info exists ::env(CHECK_DEF)]} {
    read_physical
    read_def $::env(CHECK_DEF)
} else {
    read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {passed item detail} {
    puts [format "%s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} { incr ::failures }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
    return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box_of {object} {
    set box [expr {[string match *dbBox* $object] || [string match *Rect* $object] ? $object : [$object getBBox]}]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
verdict [expr {$die_width == $die_height}] "square die" [format "%.2f x %.2f um" $die_width $die_height]
verdict [expr {$core_width > 0 && abs($core_width - $core_height) <= 0.01 * $core_width}] "square core" \
    [format "%.2f x %.2f um" $core_width $core_height]

# utilization
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    switch -glob [$master getType] {
        CORE* {
            set cell_area [expr {$cell_area + $area}]
            lappend cells $inst
        }
        BLOCK* {
            set macro_area [expr {$macro_area + $area}]
            lappend macros $inst
        }
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict [expr {$utilization >= $core_utilization - 0.03 && $utilization <= $core_utilization + 0.05}] "utilization" \
    [format "%.1f%% for a start of %.0f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] \
    [expr {100 * $core_utilization}] $cell_area $macro_area]

# pad ring
proc side_of {box} {
    lassign $box x0 y0 x1 y1
    set die [$::block getDieArea]
    set gaps [list [expr {$y0 - [$die yMin]}] south [expr {[$die yMax] - $y1}] north [expr {$x0 - [$die xMin]}] west [expr {[$die xMax] - $x1}] east]
    return [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
}

set pads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    switch $master {
        sg13g2_IOPadVdd { set token VDD }
        sg13g2_IOPadVss { set token VSS }
        sg13g2_IOPadIOVdd { set token IOVDD }
        sg13g2_IOPadIOVss { set token IOVSS }
        default {
            set token ""
            set net [[$inst findITerm pad] getNet]
            if {$net ne "NULL"} {
                foreach bterm [$net getBTerms] { set token [$bterm getName] }
            }
        }
    }
    set box [box_of $inst]
    set side [side_of $box]
    switch $side {
        north { set along [lindex $box 0] }
        south { set along [lindex $box 0] }
        east { set along [expr {-[lindex $box 3]}] }
        west { set along [expr {-[lindex $box 3]}] }
    }
    lappend pads [list $side $along $token]
}
set signal_pads [llength [lsearch -all -not -regexp [lmap pad $pads {lindex $pad 2}] {^(VDD|VSS|IOVDD|IOVSS)$}]]
verdict [expr {[llength $pads] == 92 && $signal_pads == 70}] "pad count" "[llength $pads] pads, $signal_pads signal"

proc tokens {side} {
    set row [lsearch -all -inline -index 0 $::pads $side]
    return [lmap pad [lsort -integer -index 1 $row] {lindex $pad 2}]
}

proc bus {name bits} {
    return [lmap bit $bits {string cat $name \[ $bit \]}]
}

set expected(north) [concat hin_valid [bus hin_data {15 14 13 12 11 10 9 8 7 6 5 4 3 2 1 0}]]
set expected(east) [concat clk hout_clk hout_valid [bus hout_data {15 14 13 12 11 10 9 8 7 6 5 4 3 2 1 0}]]
set expected(west) [concat [bus adc_ratio {9 8 7 6 5 4 3 2 1 0}] adc_clk [bus adc_sum {9 8 7 6 5 4 3 2 1 0}]]
set expected(south) [concat tx_clk [bus tx_data {3 2 1 0}] rst_n test_mode tck tms tdi tdo trst_n]
set supplies(north) {1 1 1 2}
set supplies(east) {1 1 1 1}
set supplies(west) {1 1 0 0}
set supplies(south) {2 2 4 3}
foreach side {north east south west} {
    set row [tokens $side]
    set signals [lsearch -all -inline -not -regexp $row {^(VDD|VSS|IOVDD|IOVSS|hin_clk)$}]
    verdict [expr {$signals eq $expected($side)}] "pin side $side" "[llength $row] pads, signal order [expr {$signals eq $expected($side) ? {as planned} : $signals}]"
    set counts [lmap kind {VDD VSS IOVDD IOVSS} {llength [lsearch -all -exact $row $kind]}]
    verdict [expr {$counts eq $supplies($side) && [llength $row] == 23}] "supply pads $side" "VDD VSS IOVdd IOVss $counts"
    set position($side) $row
}

# core supply pads at their inherited positions
set east $position(east)
set last_hout [lsearch -exact $east {hout_data[0]}]
set group [lrange $east [expr {$last_hout + 1}] end]
verdict [expr {$group eq {VDD VSS IOVSS IOVDD} && [lsearch -exact $east VDD] == 19 && [lsearch -exact $east VSS] == 20}] "core supply east" "$group south of hout_data\[0\], core pair in sites 20 and 21 from the northeast corner"
set west $position(west)
set clock [lsearch -exact $west adc_clk]
verdict [expr {abs([lsearch -exact $west VDD] - $clock) == 1 && abs([lsearch -exact $west VSS] - $clock) == 1}] "core supply west" "beside adc_clk"
set north $position(north)
set middle [expr {([llength $north] - 1) / 2.0}]
set clock [lsearch -exact $north hin_clk]
verdict [expr {abs([lsearch -exact $north VDD] - $middle) <= 1.5 && abs([lsearch -exact $north VSS] - $middle) <= 1.5 && $clock > [lsearch -exact $north {hin_data[15]}] && $clock < [lsearch -exact $north {hin_data[0]}]}] \
    "core supply north" "VDD at [lsearch -exact $north VDD], VSS at [lsearch -exact $north VSS], hin_clk at $clock of [llength $north]"
set south $position(south)
set thirds [list [expr {([llength $south] - 1) / 3.0}] [expr {2 * ([llength $south] - 1) / 3.0}]]
set placed_pairs 0
foreach third $thirds {
    set near_vdd [llength [lmap index [lsearch -all -exact $south VDD] {expr {abs($index - $third) <= 1.5 ? 1 : [continue]}}]]
    set near_vss [llength [lmap index [lsearch -all -exact $south VSS] {expr {abs($index - $third) <= 1.5 ? 1 : [continue]}}]]
    if {$near_vdd == 1 && $near_vss == 1} { incr placed_pairs }
}
verdict [expr {$placed_pairs == 2}] "core supply south" "VDD at [lsearch -all -exact $south VDD], VSS at [lsearch -all -exact $south VSS] of [llength $south]"

# signal ports stay on Metal1 to Metal5 except on their bond pads
set bond_pads [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "bondpad_70x70" ? [box_of $inst] : [continue]}}]
set stray {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer in {Metal1 Metal2 Metal3 Metal4 Metal5}} continue
            set on_pad 0
            foreach pad $bond_pads {
                if {[overlaps [box_of $box] $pad]} { set on_pad 1 }
            }
            if {!$on_pad} { lappend stray "[$bterm getName] on $layer" }
        }
    }
}
verdict [expr {![llength $stray]}] "port layers" [expr {[llength $stray] ? [lrange $stray 0 4] : "Metal1 to Metal5, or on a bond pad"}]

# routing layers
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
verdict [expr {$min_routing_layer in $layers && $max_routing_layer in $layers && [lsearch -exact $layers $min_routing_layer] <= [lsearch -exact $layers $max_routing_layer]}] \
    "routing layers" "signals on $min_routing_layer to $max_routing_layer"
set high {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    for {set opcode [$decoder next]} {$opcode != 12} {set opcode [$decoder next]} {
        if {$opcode <= 3 && [[$decoder getLayer] getName] ni $layers} { lappend high [$net getName] }
    }
}
verdict [expr {![llength $high]}] "signal wiring" [expr {[llength $high] ? "above Metal5: [lrange [lsort -unique $high] 0 4]" : "nothing above Metal5"}]

# macros
set counts {}
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    lappend counts [llength [lmap inst $macros {expr {[[$inst getMaster] getName] eq $master ? 1 : [continue]}}]]
}
verdict [expr {[lrange $counts 0 1] eq {2 2} && [lindex $counts 2] >= 3 && [lindex $counts 2] <= 5 && [lrange $counts 3 4] eq {1 1}}] "macro count" "$counts"

set core_box [box_of $core]
set grid [expr {round([[$block getTech] getManufacturingGrid])}]
foreach inst $macros {
    set name [$inst getName]
    set box [box_of $inst]
    set inside [expr {[lindex $box 0] >= [lindex $core_box 0] && [lindex $box 1] >= [lindex $core_box 1] && [lindex $box 2] <= [lindex $core_box 2] && [lindex $box 3] <= [lindex $core_box 3]}]
    set on_grid [expr {[lindex $box 0] % $grid == 0 && [lindex $box 1] % $grid == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    verdict [expr {$inside && $on_grid && $fixed}] "macro placed" "$name [$inst getPlacementStatus], inside core $inside, on grid $on_grid"
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : [microns [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]}]
    verdict [expr {$margin >= $macro_halo && $macro_halo >= 30}] "macro halo" "$name [format %.1f $margin] um"
}

# halos kept clear of cells and macros apart
set keepout [expr {round($macro_halo * $dbu)}]
set crowded {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set zone [list [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]
    foreach cell $cells {
        if {[$cell getPlacementStatus] eq "NONE"} continue
        if {[overlaps [box_of $cell] $zone]} { lappend crowded "[$cell getName] near [$inst getName]" }
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps [box_of $other] [box_of $inst]]} { lappend crowded "[$other getName] on [$inst getName]" }
    }
}
verdict [expr {![llength $crowded]}] "keep-outs" [expr {[llength $crowded] ? "[llength $crowded] intrusions, first [lindex $crowded 0]" : "no cell inside a halo, no macro overlap"}]

# pin edge of each macro faces logic
proc pin_side {inst} {
    set low {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} { lappend low [box_of $iterm] }
    }
    lassign [box_of $inst] x0 y0 x1 y1
    set counts [dict create south 0 north 0 west 0 east 0]
    foreach pin $low {
        lassign $pin px0 py0 px1 py1
        if {$py0 - $y0 <= 1000} { dict incr counts south }
        if {$y1 - $py1 <= 1000} { dict incr counts north }
        if {$px0 - $x0 <= 1000} { dict incr counts west }
        if {$x1 - $px1 <= 1000} { dict incr counts east }
    }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
}

proc free_depth {inst side} {
    lassign [box_of $inst] x0 y0 x1 y1
    lassign [box_of [$::block getCoreArea]] cx0 cy0 cx1 cy1
    switch $side {
        south { set depth [expr {$y0 - $cy0}]; set lane [list $x0 $x1] }
        north { set depth [expr {$cy1 - $y1}]; set lane [list $x0 $x1] }
        west { set depth [expr {$x0 - $cx0}]; set lane [list $y0 $y1] }
        east { set depth [expr {$cx1 - $x1}]; set lane [list $y0 $y1] }
    }
    foreach other $::macros {
        if {$other eq $inst} continue
        lassign [box_of $other] ox0 oy0 ox1 oy1
        switch $side {
            south { if {$ox0 < $x1 && $x0 < $ox1 && $oy1 <= $y0} { set depth [expr {min($depth, $y0 - $oy1)}] } }
            north { if {$ox0 < $x1 && $x0 < $ox1 && $oy0 >= $y1} { set depth [expr {min($depth, $oy0 - $y1)}] } }
            west { if {$oy0 < $y1 && $y0 < $oy1 && $ox1 <= $x0} { set depth [expr {min($depth, $x0 - $ox1)}] } }
            east { if {$oy0 < $y1 && $y0 < $oy1 && $ox0 >= $x1} { set depth [expr {min($depth, $ox0 - $x1)}] } }
        }
    }
    return $depth
}

set core_x [lindex $core_box 0]
set core_y [lindex $core_box 1]
proc centre {inst} {
    lassign [box_of $inst] x0 y0 x1 y1
    return [list [microns [expr {($x0 + $x1) / 2 - $::core_x}]] [microns [expr {($y0 + $y1) / 2 - $::core_y}]]]
}

foreach inst $macros {
    set side [pin_side $inst]
    set depth [microns [free_depth $inst $side]]
    verdict [expr {$depth >= 2 * $macro_halo}] "macro pins face logic" [format "%s pins %s, %.0f um free" [$inst getName] $side $depth]
}

# macro regions
proc macro_of {master pattern} {
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { return $inst }
    }
    return ""
}
proc region {item inst test detail} {
    if {$inst eq ""} {
        verdict 0 $item "missing"
        return
    }
    lassign [centre $inst] x y
    lassign [box_of $inst] x0 y0 x1 y1
    set left [microns [expr {$x0 - $::core_x}]]
    set right [microns [expr {$x1 - $::core_x}]]
    set bottom [microns [expr {$y0 - $::core_y}]]
    set top [microns [expr {$y1 - $::core_y}]]
    verdict [expr $test] $item [format "%s %s at (%.0f, %.0f) %s" [$inst getName] [$inst getOrient] $x $y $detail]
}

set band [expr {$west_band_width + 30}]
set delay_line [macro_of RM_IHPSG13_2P_256x32_c2_bm_bist *u_delay_line*]
region "delay line" $delay_line {$right <= $::band && abs($y - $::core_height / 2) <= 50 && [$inst getOrient] in {R0 MX}} "unrotated, mid west band"
set line_y [expr {$delay_line eq "" ? 0 : [lindex [centre $delay_line] 1]}]
foreach inst $macros {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} continue
    regexp {gen_decoder\\?\[(\d+)\\?\]} [$inst getName] -> index
    set above [expr {$index < 2}]
    region "reply buffer $index" $inst "\$right <= \$::band && (\$y > $line_y) == $above && \[\$inst getOrient\] in {R0 MX}" \
        [expr {$above ? "above the delay line" : "below the delay line"}]
}
set target_lo [macro_of RM_IHPSG13_1P_1024x64_c2_bm_bist *u_target_lo*]
set target_hi [macro_of RM_IHPSG13_1P_1024x64_c2_bm_bist *u_target_hi*]
region "target file lo" $target_lo {$left >= $::west_band_width && [pin_side $inst] eq "north"} "east of the band, pins north"
region "target file hi" $target_hi {$left >= $::west_band_width && [pin_side $inst] eq "south"} "east of the band, pins south"
if {$target_lo ne "" && $target_hi ne ""} {
    set channel [microns [expr {[lindex [box_of $target_hi] 1] - [lindex [box_of $target_lo] 3]}]]
    verdict [expr {abs($channel - $target_channel) <= 0.1 * $target_channel}] "target channel" [format "%.0f um between the pin edges" $channel]
}
foreach pattern {*u_plan0* *u_plan1*} {
    region "plan macro" [macro_of RM_IHPSG13_1P_512x32_c2_bm_bist $pattern] {$top <= $::core_height / 3 && $x >= $::core_width / 4 && $x <= 3 * $::core_width / 4} "south centre"
}
region "report queue" [macro_of RM_IHPSG13_2P_512x32_c2_bm_bist *u_report_queue*] {$x >= $::core_width / 2 && $y <= $::core_height / 2 && [pin_side $inst] eq "north"} "southeast, pins north"

# soft blockages in narrow channels
set soft [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [box_of $blockage] : [continue]}}]
set bare {}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        lassign [box_of $first] ax0 ay0 ax1 ay1
        lassign [box_of $second] bx0 by0 bx1 by1
        set span [expr {round(2 * $macro_halo * $dbu)}]
        set limit [expr {round($channel_blockage_limit * $dbu)}]
        set x_low [expr {max($ax0, $bx0)}]
        set x_high [expr {min($ax1, $bx1)}]
        set y_low [expr {max($ay0, $by0)}]
        set y_high [expr {min($ay1, $by1)}]
        if {$x_high - $x_low >= $span && $y_low - $y_high > $span && $y_low - $y_high <= $limit} {
            set gap [list $x_low $y_high $x_high $y_low]
        } elseif {$y_high - $y_low >= $span && $x_low - $x_high > $span && $x_low - $x_high <= $limit} {
            set gap [list $x_high $y_low $x_low $y_high]
        } else {
            continue
        }
        set covered 0
        foreach box $soft {
            if {[overlaps $box $gap]} { set covered 1 }
        }
        if {!$covered} { lappend bare "[$first getName] and [$second getName]" }
    }
}
verdict [expr {![llength $bare]}] "channel blockages" [expr {[llength $bare] ? "open: [lindex $bare 0]" : "[llength $soft] soft blockages cover the narrow channels"}]

# scan
proc root_clock {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match PAD* [[$inst getMaster] getType]]} {
            foreach bterm [[[$inst findITerm pad] getNet] getBTerms] { return [$bterm getName] }
        }
        set next ""
        foreach name {CLK A} {
            if {[$inst findITerm $name] ne "NULL"} { set next [$inst findITerm $name]; break }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

# buffers and hold delay cells that repair puts on chain links and on the enable are looked through
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}
proc upstream {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 2000} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}
proc downstream_scan_inputs {net} {
    set found {}
    set pending [list $net]
    for {set depth 0} {[llength $pending] && $depth < 200} {incr depth} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[is_repeater $inst]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} { lappend pending $out }
            }
        }
    }
    return $found
}

set scan_flops {}
foreach inst $cells {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
set heads {}
set stitched 0
set held_out {}
foreach inst $scan_flops {
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL"} continue
    set source [upstream $net]
    # flops on tck (the test reset synchronizer) are kept out of the chains on purpose
    if {[root_clock [$inst findITerm CLK]] eq "tck"} {
        lappend held_out [$inst getName]
        continue
    }
    incr stitched
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} { lappend heads $inst }
}
if {$stitched == 0} {
    puts [format "NOTE %-26s %s" "scan chains" "[llength $scan_flops] scan flops, no chain stitched yet"]
} else {
    verdict [expr {[llength $heads] == 8}] "scan chain count" "[llength $heads] chains, $stitched of [llength $scan_flops] flops stitched, [llength $held_out] held out"
    set next_of [dict create]
    foreach inst $scan_flops {
        foreach follower [downstream_scan_inputs [[$inst findITerm Q] getNet]] {
            if {[$follower getName] ni $held_out} { dict set next_of [$inst getName] $follower }
        }
    }
    foreach head $heads {
        set domains {}
        set length 0
        for {set inst $head} {$inst ne ""} {set inst [expr {[dict exists $next_of [$inst getName]] ? [dict get $next_of [$inst getName]] : ""}]} {
            lappend domains [root_clock [$inst findITerm CLK]]
            if {[incr length] > [llength $scan_flops]} break
        }
        set domains [lsort -unique $domains]
        verdict [expr {[llength $domains] == 1 && $domains ne "{}"}] "scan chain domain" "chain from [$head getName], $length flops, clocks $domains"
    }
}
set enable_net ""
set enable_gate [$block findInst u_scan_enable/u_cell]
if {$enable_gate ne "NULL"} { set enable_net [[$enable_gate findITerm X] getNet] }
proc through_buffers {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 2000} {incr depth} {
        if {[info exists ::source_of($net)]} { return $::source_of($net) }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}
set loose {}
foreach inst $scan_flops {
    set net [[$inst findITerm SCE] getNet]
    set source [expr {$net eq "NULL" ? "NULL" : [through_buffers $net]}]
    if {$net ne "NULL"} { set source_of($net) $source }
    if {$source ne $enable_net} { lappend loose [$inst getName] }
}
verdict [expr {[llength $scan_flops] > 0 && ![llength $loose]}] "scan enable" "[llength $scan_flops] scan flops, [llength $loose] not on the scan enable gate"

if {$failures} {
    error "$failures floorplan checks failed"
}
puts "floorplan checks passed"
