set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pad_of_port {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} { return [$iterm getInst] }
    }
    error "port $port has no pad"
}

proc center_of {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# units are {x y flops synchronizer}
proc snake {units x0 y0 height strips flip} {
    set strip_height [expr {double($height) / $strips}]
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set strip [expr {min($strips - 1, int(($y - $y0) / $strip_height))}]
        set key [expr {($strip + $flip) % 2 ? -$x : $x}]
        lappend keyed [list $strip $key $unit]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap entry $ordered {lindex $entry 2}]
}

proc chain_length {units start finish} {
    set length 0
    set previous $start
    foreach unit $units {
        set here [lrange $unit 0 1]
        if {$previous ne ""} { set length [expr {$length + [distance $previous $here]}] }
        set previous $here
    }
    if {$finish ne ""} { set length [expr {$length + [distance $previous $finish]}] }
    return $length
}

# the strip count follows the sorted-order estimate of "Scan Chain Reorder" (Sying-Jyan Wang, section
# "Cluster-based scan chain reorder"). N H / 3c of vertical and c W of horizontal wire is least at
# c = sqrt(N H / 3 W).
proc cluster_order {units start finish} {
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0)}]
    set flops 0
    foreach unit $units { incr flops [llength [lindex $unit 2]] }
    set strips [expr {max(1, round(sqrt(double($flops) * $height / (3.0 * $width))))}]

    set best ""
    foreach flip {0 1} {
        set forward [snake $units $x0 $y0 $height $strips $flip]
        foreach order [list $forward [lreverse $forward]] {
            set cost [expr {[distance $start [lrange [lindex $order 0] 0 1]] + [distance [lrange [lindex $order end] 0 1] $finish]}]
            if {$best eq "" || $cost < $best_cost} {
                set best $order
                set best_cost $cost
            }
        }
    }
    return [list $best $strips [expr {double($height) / $strips}]]
}

# a synchronizer unit at either end of a chain swaps with the nearest plain flop
proc clear_ends {units} {
    set count [llength $units]
    foreach {end step} [list 0 1 [expr {$count - 1}] -1] {
        if {![lindex $units $end 3]} continue
        for {set index [expr {$end + $step}]} {$index >= 0 && $index < $count} {incr index $step} {
            if {![lindex $units $index 3]} {
                set moved [lindex $units $end]
                lset units $end [lindex $units $index]
                lset units $index $moved
                break
            }
        }
    }
    return $units
}

# chain plan
set chains {
    0 clk     hin_data[0] hout_data[0] {}
    1 clk     hin_data[1] hout_data[1] {}
    2 clk     hin_data[2] hout_data[2] {}
    3 clk     hin_data[3] hout_data[3] {}
    4 clk     hin_data[4] hout_data[4] {}
    5 clk     hin_data[5] hout_data[5] {}
    6 adc_clk adc_sum[0]  tx_data[0]   u_scan_out_adc_mux/u_cell
    7 hin_clk hin_data[6] tx_data[1]   u_scan_out_hin_mux/u_cell
}

# clock roots
foreach port {clk adc_clk hin_clk tck} {
    set clock_root([[[pad_of_port $block $port] findITerm p2c] getNet]) $port
}

proc clock_of {net} {
    upvar 1 clock_root clock_root clock_of_net clock_of_net
    set path {}
    set inverted 0
    while {![info exists clock_root($net)] && ![info exists clock_of_net($net)]} {
        lappend path $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "clock net [$net getName] has no driver" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        set inputs {}
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
        }
        if {[string match *lgcp* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1 && [regexp {_(buf|inv|dlygate\w*)_} $master]} {
            if {[string match *_inv_* $master]} { set inverted [expr {!$inverted}] }
            set net [[lindex $inputs 0] getNet]
        } else {
            error "clock net [$net getName] is driven by [$cell getName] ($master)"
        }
    }
    set clock [expr {[info exists clock_root($net)] ? $clock_root($net) : $clock_of_net($net)}]
    if {$inverted} { error "clock net [lindex $path 0] is an inverted $clock" }
    foreach visited $path { set clock_of_net($visited) $clock }
    return $clock
}

# scan flops by clock
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [clock_of [[$inst findITerm CLK] getNet]]
    dict lappend scan_flops $clock $inst
}

# the test access port is not scanned, so a scan flop on tck takes its own D as scan data
set tck_flops [expr {[dict exists $scan_flops tck] ? [dict get $scan_flops tck] : {}}]
foreach inst $tck_flops {
    [$inst findITerm SCD] connect [[$inst findITerm D] getNet]
}

# hout registers close chains 0 to 5
# each reaches its pad through the three delay cells of the host output
set tails {}
foreach {chain clock scan_in scan_out mux} $chains {
    if {$mux ne ""} continue
    set pad [pad_of_port $block $scan_out]
    set register [[[[$pad findITerm c2p] getNet] getFirstOutput] getInst]
    while {[string match sg13g2_dlygate* [[$register getMaster] getName]]} {
        set register [[[[$register findITerm A] getNet] getFirstOutput] getInst]
    }
    if {[$register findITerm SCD] eq "NULL" || [lsearch -exact [dict get $scan_flops $clock] $register] < 0} {
        error "$scan_out is not driven by a scan flop on $clock"
    }
    dict set tails $chain $register
}
set tail_flops [dict values $tails]

# units, with each synchronizer first stage ahead of the flop that its Q feeds
set units {}
foreach clock {clk adc_clk hin_clk} {
    set domain [dict get $scan_flops $clock]
    set paired {}
    foreach inst $domain {
        if {![string match */first_stage_reg [$inst getName]]} continue
        set flops [list $inst]
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && $load in $domain && $load ni $tail_flops} {
                lappend flops $load
                lappend paired $load
                break
            }
        }
        dict lappend units $clock [list {*}[center_of $inst] $flops 1]
    }
    foreach inst $domain {
        if {$inst in $tail_flops || $inst in $paired || [string match */first_stage_reg [$inst getName]]} continue
        dict lappend units $clock [list {*}[center_of $inst] [list $inst] 0]
    }
}

# scan ends
foreach {chain clock scan_in scan_out mux} $chains {
    set pad [pad_of_port $block $scan_in]
    set scan_in_net($chain) [[$pad findITerm p2c] getNet]
    set start($chain) [center_of [$pad findITerm p2c]]
    # the output register is moved onto its pad after global placement, so the pad pin stands for it
    if {$mux eq ""} {
        set finish($chain) [center_of [[pad_of_port $block $scan_out] findITerm c2p]]
    } else {
        set cell [$block findInst $mux]
        if {$cell eq "NULL" || [$cell findITerm A1] eq "NULL"} { error "no test multiplexer $mux for $scan_out" }
        set scan_out_pin($chain) [$cell findITerm A1]
        set finish($chain) [center_of $scan_out_pin($chain)]
    }
}

# six clk regions of equal flop count, cut from the bottom up
set clk_units [lsort -integer -index 1 [dict get $units clk]]
set clk_count 0
foreach unit $clk_units { incr clk_count [llength [lindex $unit 2]] }
set regions {}
set region {}
set filled 0
foreach unit $clk_units {
    lappend region $unit
    incr filled [llength [lindex $unit 2]]
    if {$filled >= round(double($clk_count) * ([llength $regions] + 1) / 6) && [llength $regions] < 5} {
        lappend regions $region
        set region {}
    }
}
lappend regions $region

set tail_heights {}
foreach chain {0 1 2 3 4 5} {
    lappend tail_heights [list $chain [lindex $finish($chain) 1]]
}
foreach entry [lsort -integer -index 1 $tail_heights] region $regions {
    set members([lindex $entry 0]) $region
}
set members(6) [dict get $units adc_clk]
set members(7) [dict get $units hin_clk]

# order and stitch
expr {srand(13)}
set table {}
foreach {chain clock scan_in scan_out mux} $chains {
    lassign [cluster_order $members($chain) $start($chain) $finish($chain)] ordered strips strip_height
    set ordered [clear_ends $ordered]
    set flops {}
    foreach unit $ordered { lappend flops {*}[lindex $unit 2] }
    if {$mux eq ""} {
        set tail [dict get $tails $chain]
        lappend flops $tail
        lappend ordered [list {*}$finish($chain) [list $tail] 0]
    }
    if {[string match */first_stage_reg [[lindex $flops end] getName]]} {
        error "chain $chain ends on a synchronizer first stage"
    }

    # host output nets are dont_touch to keep buffers off them, but a scan input beside the register may load them
    set previous $scan_in_net($chain)
    foreach flop $flops {
        set scan_data [$flop findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} { error "[$flop getName] is already stitched" }
        set held [$previous isDoNotTouch]
        $previous setDoNotTouch 0
        $scan_data connect $previous
        $previous setDoNotTouch $held
        set previous [[$flop findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
            [$flop findITerm Q] connect $previous
        }
    }

    # the tie that held the test input in RTL goes once the multiplexer takes the chain
    if {$mux ne ""} {
        set old [$scan_out_pin($chain) getNet]
        $scan_out_pin($chain) disconnect
        $scan_out_pin($chain) connect $previous
        while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
            set driver [$old getFirstOutput]
            set next NULL
            if {$driver ne "NULL"} {
                set cell [$driver getInst]
                if {![regexp {_(buf_\d+|tielo|tiehi)$} [[$cell getMaster] getName]]} break
                set input [$cell findITerm A]
                if {$input ne "NULL"} { set next [$input getNet] }
                odb::dbInst_destroy $cell
            }
            odb::dbNet_destroy $old
            set old $next
        }
    }

    # wire length against a random order of the same flops
    set wire [chain_length $ordered $start($chain) [expr {$mux eq "" ? "" : $finish($chain)}]]
    set shuffled [lmap unit [lrange $ordered 0 end-[expr {$mux eq ""}]] {list [expr {rand()}] $unit}]
    set shuffled [lmap entry [lsort -real -index 0 $shuffled] {lindex $entry 1}]
    if {$mux eq ""} { lappend shuffled [lindex $ordered end] }
    set random [chain_length $shuffled $start($chain) [expr {$mux eq "" ? "" : $finish($chain)}]]
    lappend table [list $chain $clock $scan_in $scan_out [llength $flops] $strips \
        [expr {$strip_height / $dbu}] [expr {$wire / $dbu}] [expr {$random / $dbu}] $flops]
}

# every scan input is driven
set open {}
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data ne "NULL" && [$scan_data getNet] eq "NULL"} { lappend open [$inst getName] }
}
if {[llength $open]} { error "[llength $open] scan inputs left open, first [lrange $open 0 4]" }

# chain table and order
file mkdir $report_dir
set report [open $report_dir/scan_chains.txt w]
set order [open $report_dir/scan_order.txt w]
puts $report [format "%-5s %-7s %-11s %-12s %6s %6s %9s %10s %10s" chain clock scan_in scan_out length strips strip_um wire_um random_um]
set wire_total 0.0
set random_total 0.0
foreach row $table {
    lassign $row chain clock scan_in scan_out length strips strip_height wire random flops
    puts $report [format "%-5s %-7s %-11s %-12s %6d %6d %9.1f %10.0f %10.0f" $chain $clock $scan_in $scan_out $length $strips $strip_height $wire $random]
    set wire_total [expr {$wire_total + $wire}]
    set random_total [expr {$random_total + $random}]
    foreach flop $flops { puts $order "$chain [$flop getName]" }
}
puts $report [format "total wire %.0f um, random order %.0f um" $wire_total $random_total]
puts $report "scan flops on tck, left out of the chains: [llength $tck_flops] ([join [lmap inst $tck_flops {$inst getName}]])"
close $report
close $order
puts [format "scan chains stitched: %d flops, wire %.0f um against %.0f um in random order" \
    [llength [join [lmap row $table {lindex $row end}]]] $wire_total $random_total]
