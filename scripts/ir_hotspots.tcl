source flow/setup.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc fail {message} {
    puts "FAIL ir_hotspots: $message"
    exit 1
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc microns {value} {
    return [expr {$value / 1000.0}]
}

proc box_text {box} {
    lassign $box x0 y0 x1 y1
    return [format "(%.1f, %.1f) to (%.1f, %.1f) um" $x0 $y0 $x1 $y1]
}

proc inside {box x y} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc instance_box {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc merge_boxes {boxes} {
    set merged [lindex $boxes 0]
    foreach box [lrange $boxes 1 end] {
        lassign $merged x0 y0 x1 y1
        lassign $box u0 v0 u1 v1
        set merged [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
    }
    return $merged
}

proc grow {box margin} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# value at a fraction of a sorted list
proc quantile {values fraction} {
    return [lindex $values [expr {min([llength $values] - 1, int($fraction * [llength $values]))}]]
}

# union of x intervals, each a pair, sorted and joined
proc join_intervals {intervals} {
    set joined {}
    foreach interval [lsort -real -index 0 $intervals] {
        lassign $interval start end
        if {[llength $joined] && $start <= [lindex $joined end 1]} {
            lset joined end 1 [expr {max([lindex $joined end 1], $end)}]
        } else {
            lappend joined [list $start $end]
        }
    }
    return $joined
}

proc covered_length {intervals} {
    set length 0.0
    foreach interval [join_intervals $intervals] {
        set length [expr {$length + [lindex $interval 1] - [lindex $interval 0]}]
    }
    return $length
}

# parts of the intervals that lie outside every interval of the cut list
proc subtract_intervals {intervals cuts} {
    set result {}
    set cuts [join_intervals $cuts]
    foreach interval [join_intervals $intervals] {
        lassign $interval start end
        foreach cut $cuts {
            lassign $cut cut_start cut_end
            if {$cut_end <= $start || $cut_start >= $end} continue
            if {$cut_start > $start} { lappend result [list $start $cut_start] }
            set start [expr {max($start, $cut_end)}]
        }
        if {$end > $start} { lappend result [list $start $end] }
    }
    return $result
}

set database [setting IR_DATABASE $build_dir/final.odb]
set voltage_dir [setting IR_VOLTAGES $build_dir/signoff/ir]
set report_file [setting IR_REPORT $report_dir/ir_hotspots.txt]
set regions_file [setting IR_REGIONS $report_dir/ir_regions.txt]
set run_name [setting IR_RUN [file normalize $build_dir]]
set supply 1.2
set scale 1.25
set trunk_reach 30.0
set nearest_count 3

if {[catch {
    foreach file [list $database $voltage_dir/VDD.voltage.csv $voltage_dir/VSS.voltage.csv] {
        if {![file readable $file]} { fail "$file is missing" }
    }
    read_db $database
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]

    # cells and macros by name
    array set unit_x {}
    array set unit_y {}
    set reply_buffers {}
    set target_macros {}
    set macros {}
    array set trunk_cells {}
    set logic_cells {}
    foreach inst [$block getInsts] {
        set name [plain_name [$inst getName]]
        set master [[$inst getMaster] getName]
        set box [instance_box $inst]
        lassign $box x0 y0 x1 y1
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend macros [list $name $box]
            if {[string match u_core/gen_decoder*.u_reply_buffer/* $name]} { lappend reply_buffers $box }
            if {[string match u_core/u_target_*/* $name]} { lappend target_macros [list $name $box] }
            continue
        }
        foreach {unit pattern} {decoder u_core/gen_decoder*.u_decoder/* packer u_core/u_packer/*} {
            if {[string match $pattern $name]} {
                lappend unit_x($unit) [expr {($x0 + $x1) / 2}]
                lappend unit_y($unit) [expr {($y0 + $y1) / 2}]
            }
        }
        if {[regexp {^(clock_trunk_[0-9]+|clock_tap)(_decap_.*)?$} $name -> stage]} {
            lappend trunk_cells($stage) $box
        }
        if {[string match PAD* [[$inst getMaster] getType]] || [regexp {fill|decap|antenna} $master]} continue
        lappend logic_cells [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $name $master]
    }
    foreach unit {decoder packer} {
        if {![info exists unit_x($unit)]} { fail "no $unit cell in $database" }
    }
    if {[llength $reply_buffers] == 0} { fail "no reply-buffer macro in $database" }
    if {[llength $target_macros] != 2} { fail "[llength $target_macros] target-file macros in $database, not 2" }
    if {![info exists trunk_cells(clock_tap)]} { fail "no clock_tap cell in $database" }

    # a unit's box holds the middle 98% of its cells, so that a few cells placed far out do not
    # stretch it over the core
    foreach unit {decoder packer} {
        set xs [lsort -real $unit_x($unit)]
        set ys [lsort -real $unit_y($unit)]
        set unit_box($unit) [list [quantile $xs 0.01] [quantile $ys 0.01] [quantile $xs 0.99] [quantile $ys 0.99]]
    }

    # each region: name, box, the cells of its own by name, and what it holds
    set bank_box [merge_boxes [concat [list $unit_box(decoder)] $reply_buffers]]
    set regions [list decoder_bank $bank_box {^u_core/gen_decoder[^/]*/}]
    set region_text(decoder_bank) "[llength $unit_x(decoder)] decoder cells and [llength $reply_buffers] reply buffers"

    # clock trunk: each stage with its decap, and the cells around it
    foreach stage [lsort -dictionary [array names trunk_cells]] {
        lappend regions $stage [grow [merge_boxes $trunk_cells($stage)] $trunk_reach] "^${stage}(_decap_.*)?\$"
        set region_text($stage) "[llength $trunk_cells($stage)] cells of the stage and $trunk_reach um around them"
    }

    # packer channel: the gap between the facing edges of the two target-file macros
    lassign [lsort -real -index {1 1} $target_macros] lower upper
    lassign [lindex $lower 1] lower_x0 lower_y0 lower_x1 lower_y1
    lassign [lindex $upper 1] upper_x0 upper_y0 upper_x1 upper_y1
    set channel_box [list [expr {max($lower_x0, $upper_x0)}] $lower_y1 [expr {min($lower_x1, $upper_x1)}] $upper_y0]
    if {[lindex $channel_box 3] <= [lindex $channel_box 1]} { fail "the target-file macros overlap in y" }
    set channel_units {}
    foreach cell $logic_cells {
        lassign $cell x y name
        if {![inside $channel_box $x $y]} continue
        set unit [expr {[regexp {^u_core/([^/]+)/} $name -> unit] ? $unit : "other"}]
        incr channel_count($unit)
    }
    foreach unit [lsort [array names channel_count]] { lappend channel_units "$unit $channel_count($unit)" }
    lappend regions packer_channel $channel_box {^u_core/u_packer/}
    set region_text(packer_channel) [format "between %s and %s, cells %s; the packer's own cells lie in %s" \
        [lindex $lower 0] [lindex $upper 0] [join $channel_units {, }] [box_text $unit_box(packer)]]

    # worst scaled drop in each region, from the pin voltages
    foreach net_name {VDD VSS} {
        set file $voltage_dir/$net_name.voltage.csv
        set handle [open $file]
        set header [gets $handle]
        if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { fail "$file: unexpected header '$header'" }
        set number 1
        set count 0
        set worst($net_name,core) {-1.0}
        foreach {region box owner} $regions {
            set worst($net_name,$region) {-1.0}
            set worst($net_name,$region,own) {-1.0}
        }
        while {[gets $handle line] >= 0} {
            incr number
            set fields [split $line ,]
            if {[llength $fields] != 6} { fail "$file:$number: [llength $fields] fields" }
            lassign $fields instance terminal layer x y volts
            foreach value [list $x $y $volts] {
                if {![string is double -strict $value]} { fail "$file:$number: unparsed line '$line'" }
            }
            set drop [expr {($net_name eq "VDD" ? $supply - $volts : $volts) * $scale}]
            if {$drop < -1e-6} { fail "$file:$number: $net_name at $volts V lies outside the rails" }
            set instance [plain_name $instance]
            set point [list $drop $x $y $instance]
            if {$drop > [lindex $worst($net_name,core) 0]} { set worst($net_name,core) $point }
            foreach {region box owner} $regions {
                if {$drop > [lindex $worst($net_name,$region) 0] && [inside $box $x $y]} { set worst($net_name,$region) $point }
                if {$drop > [lindex $worst($net_name,$region,own) 0] && [regexp $owner $instance]} { set worst($net_name,$region,own) $point }
            }
            incr count
        }
        close $handle
        if {$count == 0} { fail "$file holds no pin" }
        foreach {region box owner} $regions {
            if {[lindex $worst($net_name,$region) 0] < 0} { fail "no $net_name pin in $region [box_text $box]" }
            if {[lindex $worst($net_name,$region,own) 0] < 0} { fail "no $net_name pin of a cell that matches $owner" }
        }
    }

    # Metal5 tracks taken by supply shapes over the decoder bank; a track is taken where a wire
    # of minimum width on it would come closer to the shape than the layer's spacing
    set metal5 [$tech findLayer Metal5]
    if {[$metal5 getDirection] ne "HORIZONTAL"} { fail "Metal5 is not horizontal" }
    set grid [$block findTrackGrid $metal5]
    if {$grid eq "NULL"} { fail "no Metal5 track grid" }
    if {[$grid getNumGridPatternsY] != 1} { fail "the Metal5 tracks are not one evenly spaced pattern" }
    set tracks {}
    lassign $bank_box bank_x0 bank_y0 bank_x1 bank_y1
    foreach y [$grid getGridY] {
        set y [microns $y]
        if {$y >= $bank_y0 && $y <= $bank_y1} { lappend tracks $y }
    }
    if {[llength $tracks] == 0} { fail "no Metal5 track over the decoder bank" }
    set track_pitch [microns [$metal5 getPitch]]
    set first_track [lindex $tracks 0]
    set half_width [microns [expr {[$metal5 getWidth] / 2.0}]]
    array set taken {}
    set strap_count 0
    set pad_count 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [$shape getTechLayer] ne $metal5} continue
                lassign [list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]] x0 y0 x1 y1
                if {$x1 < $bank_x0 || $x0 > $bank_x1 || $y1 < $bank_y0 || $y0 > $bank_y1} continue
                set width [expr {min([$shape getDX], [$shape getDY])}]
                set run [expr {max([$shape getDX], [$shape getDY])}]
                set reach [expr {[microns [$metal5 findV55Spacing $width $run]] + $half_width}]
                # via-stack landing pads are short, the straps over the SRAMs are long
                set kind [expr {[microns $run] > 50.0 ? "strap" : "pad"}]
                incr ${kind}_count
                set low [expr {max(0, int(ceil(($y0 - $reach - $first_track) / $track_pitch)))}]
                set high [expr {int(floor(($y1 + $reach - $first_track) / $track_pitch))}]
                for {set index $low} {$index <= $high && $index < [llength $tracks]} {incr index} {
                    set y [lindex $tracks $index]
                    if {$y <= $y0 - $reach || $y >= $y1 + $reach} continue
                    lappend taken($kind,$index) [list [expr {max($bank_x0, $x0 - $reach)}] [expr {min($bank_x1, $x1 + $reach)}]]
                }
            }
        }
    }
    set macro_boxes {}
    foreach macro $macros {
        lappend macro_boxes [lindex $macro 1]
    }
    set length(all) 0.0
    set length(buffers) 0.0
    set length(logic) 0.0
    foreach scope {all buffers logic} {
        foreach kind {strap pad both} { set used($scope,$kind) 0.0 }
    }
    for {set index 0} {$index < [llength $tracks]} {incr index} {
        set y [lindex $tracks $index]
        set buffer_span {}
        foreach box $reply_buffers {
            lassign $box x0 y0 x1 y1
            if {$y >= $y0 && $y <= $y1} { lappend buffer_span [list [expr {max($x0, $bank_x0)}] [expr {min($x1, $bank_x1)}]] }
        }
        set macro_span {}
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$y >= $y0 && $y <= $y1} { lappend macro_span [list $x0 $x1] }
        }
        set whole [list [list $bank_x0 $bank_x1]]
        set logic_span [subtract_intervals $whole $macro_span]
        set length(all) [expr {$length(all) + $bank_x1 - $bank_x0}]
        set length(buffers) [expr {$length(buffers) + [covered_length $buffer_span]}]
        set length(logic) [expr {$length(logic) + [covered_length $logic_span]}]
        foreach kind {strap pad} {
            set shapes($kind) [expr {[info exists taken($kind,$index)] ? $taken($kind,$index) : {}}]
        }
        set shapes(both) [concat $shapes(strap) $shapes(pad)]
        foreach kind {strap pad both} {
            if {![llength $shapes($kind)]} continue
            set used(all,$kind) [expr {$used(all,$kind) + [covered_length $shapes($kind)]}]
            set used(buffers,$kind) [expr {$used(buffers,$kind) + [covered_length $buffer_span] \
                - [covered_length [subtract_intervals $buffer_span $shapes($kind)]]}]
            set used(logic,$kind) [expr {$used(logic,$kind) + [covered_length $logic_span] \
                - [covered_length [subtract_intervals $logic_span $shapes($kind)]]}]
        }
    }
    foreach scope {all buffers logic} {
        if {$length($scope) <= 0} { fail "no Metal5 track length over the decoder bank's $scope" }
        foreach kind {strap pad both} { set share($scope,$kind) [expr {100.0 * $used($scope,$kind) / $length($scope)}] }
    }

    # report
    set report [open $report_file w]
    set lines {}
    lappend lines [format "run %s, sign-off's pin voltages from %s times %g, supply %g V" $run_name $voltage_dir $scale $supply]
    foreach net_name {VDD VSS} {
        lassign $worst($net_name,core) drop x y instance
        lappend lines [format "core %s worst %.2f mV (%.3f%%) at (%.1f, %.1f) um, pin of %s" $net_name [expr {$drop * 1e3}] \
            [expr {100.0 * $drop / $supply}] $x $y $instance]
    }
    foreach {region box owner} $regions {
        lappend lines "$region [box_text $box], $region_text($region)"
        foreach net_name {VDD VSS} {
            lassign $worst($net_name,$region,own) drop x y instance
            lappend lines [format "  %s worst %.2f mV (%.3f%%) at a pin of its own cells (%s), %s at (%.1f, %.1f) um" $net_name \
                [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $owner $instance $x $y]
            lassign $worst($net_name,$region) drop x y instance
            set distances {}
            foreach cell $logic_cells {
                lassign $cell cell_x cell_y name master
                lappend distances [list [expr {hypot($cell_x - $x, $cell_y - $y)}] $name $master]
            }
            set nearest {}
            foreach entry [lrange [lsort -real -index 0 $distances] 0 [expr {$nearest_count - 1}]] {
                lassign $entry distance name master
                lappend nearest [format "%s (%s, %.1f um)" $name $master $distance]
            }
            lappend lines [format "  %s worst %.2f mV (%.3f%%) in the box at (%.1f, %.1f) um, pin of %s; nearest cells %s" $net_name \
                [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $x $y $instance [join $nearest {, }]]
        }
    }
    lappend lines [format "decoder bank Metal5: %d tracks at %.2f um over %.1f um, %d strap and %d via-stack pad shapes of VDD and VSS" \
        [llength $tracks] $track_pitch [expr {$bank_x1 - $bank_x0}] $strap_count $pad_count]
    foreach scope {all buffers logic} title {"whole bank" "over the reply buffers" "over the decoder logic, outside every macro"} {
        lappend lines [format "  %s: %.1f%% of %.0f um of track taken (straps %.1f%%, via-stack pads %.1f%%)" $title \
            $share($scope,both) $length($scope) $share($scope,strap) $share($scope,pad)]
    }
    foreach line $lines {
        puts $line
        puts $report $line
    }
    close $report

    # boxes for the maps
    set handle [open $regions_file w]
    foreach macro $macros {
        lassign $macro name box
        puts $handle "macro [join $box { }] $name"
    }
    foreach {region box owner} $regions {
        puts $handle "region [join $box { }] $region"
    }
    close $handle
} message]} {
    fail $message
}
puts "ir_hotspots done, report in $report_file"
