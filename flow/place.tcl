source flow/setup.tcl
load_stage pdn
set_layer_settings
read_constraints constraints/func.sdc
source constraints/flow.tcl
set_dont_use $dont_use_cells

# host output paths stay unbuffered
# each host output leaves its register through three kept delay cells, and hout_clk leaves the forwarding buffer, so every net from there to the pad is kept from repair
set block [ord::get_db_block]
set host_registers {}
set host_cells {}
foreach bterm [$block getBTerms] {
    if {![string match hout_* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set pad [$iterm getInst]
        if {![string match PAD* [[$pad getMaster] getType]]} continue
        set net [[$pad findITerm c2p] getNet]
        set driver [[$net getFirstOutput] getInst]
        set chain {}
        while {[string match sg13g2_dlygate* [[$driver getMaster] getName]]} {
            set_dont_touch [get_nets [$net getName]]
            lappend chain $driver
            set net [[$driver findITerm A] getNet]
            set driver [[$net getFirstOutput] getInst]
        }
        if {[$bterm getName] eq "hout_clk"} {
            if {![string match *u_hout_clock_output/u_cell [$driver getName]]} {
                error "hout_clk is driven by [$driver getName], not by the forwarding buffer"
            }
            set_dont_touch [get_nets [$net getName]]
            lappend host_cells [list $driver $pad]
            continue
        }
        if {![string match sg13g2_*df* [[$driver getMaster] getName]] || [llength $chain] != 3} {
            error "[$bterm getName] is driven by [$driver getName] through [llength $chain] delay cells, not by its register through three"
        }
        set_dont_touch [get_nets [$net getName]]
        lappend host_registers [list $driver $pad [lindex $chain end]]
        foreach cell $chain { lappend host_cells [list $cell $pad] }
    }
}

# scan enable kept whole
# the placer's timing-driven repair would split this net of some 9,000 loads into a daisy chain of small buffers, so it waits for its own tree below
set enable_gate [$block findInst u_scan_enable/u_cell]
if {$enable_gate eq "NULL"} { error "the scan enable gate u_scan_enable/u_cell is missing" }
set enable_root [[$enable_gate findITerm X] getNet]
$enable_root setDoNotTouch 1

# global placement
global_placement -timing_driven -density $place_density

# scan chains in placement order
source flow/scan_stitch.tcl
file mkdir $report_dir
puts "scan inputs waiting for stitching: [check_endpoints $report_dir/place_endpoints.txt]"

# host output registers at their pads
# the registers, their delay cells and the forwarding buffer of hout_clk go to the core edge in front of their pads, where the legalizer packs them
set core [$block getCoreArea]
foreach entry [concat $host_registers $host_cells] {
    lassign $entry cell pad
    set pin [[$pad findITerm c2p] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$cell getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$cell getMaster] getHeight])}]
    $cell setLocation $x $y
}
puts "host output registers moved to their pads: [llength $host_registers], delay and forwarding cells: [llength $host_cells]"

# host output register loads
# the registers of hout_valid and hout_data[15:6] sit inside scan chains and feed their own hold logic, so every load but the first delay cell moves behind a small buffer at the register to keep the long scan wire off the pad path
set isolation_master [[ord::get_db] findMaster $host_isolation_buffer]
set isolated 0
foreach entry $host_registers {
    lassign $entry register pad first_delay
    set net [[$register findITerm Q] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [$iterm getInst] ne $first_delay ? $iterm : [continue]}}]
    if {![llength $loads]} continue
    set buffer [odb::dbInst_create $block $isolation_master host_isolation_$isolated]
    set branch [odb::dbNet_create $block host_isolation_net_$isolated]
    $net setDoNotTouch 0
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $net setDoNotTouch 1
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    incr isolated
}
puts "host output registers with isolated loads: $isolated"

# load trees
# a geometric tree of fanout 8 at most, built by recursive bisection of the loads, so that every load sees the same few buffer stages
proc bisect_loads {points limit} {
    if {[llength $points] <= $limit} { return [list $points] }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
    set cut [expr {$groups / 2 * $limit}]
    return [concat [bisect_loads [lrange $sorted 0 [expr {$cut - 1}]] $limit] [bisect_loads [lrange $sorted $cut end] $limit]]
}

proc buffer_tree {root masters prefix} {
    global block core enable_fanout
    set points {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y $iterm]
    }
    set level 0
    set tree_nets {}
    while {[llength $points] > 1} {
        set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
        set groups [expr {[llength $points] > $enable_fanout ? [bisect_loads $points $enable_fanout] : [list $points]}]
        set next {}
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach point $group {
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
            }
            set x [expr {min(max($sum_x / [llength $group] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max($sum_y / [llength $group] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
            set index [incr ::tree_buffer_count($prefix)]
            set buffer [odb::dbInst_create $block $master ${prefix}_$index]
            set net [odb::dbNet_create $block ${prefix}_net_$index]
            foreach point $group {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm X] connect $net
            [$buffer findITerm A] connect $root
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend tree_nets [list $level $net]
            lappend next [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] [$buffer findITerm A]]
        }
        set points $next
        incr level
    }
    return $tree_nets
}

# scan enable tree
$enable_root setDoNotTouch 0
set tree_nets [buffer_tree $enable_root $enable_tree_buffers scan_enable_tree]

# the lower levels are kept from repair, so that no later repair rebuilds them or spreads hold delay over their thousands of loads
# the upper levels stay free for the wire repair of their long nets, and the root net for the hold delay at the tree's input
foreach entry $tree_nets {
    lassign $entry net_level net
    if {$net_level < $enable_tree_kept_levels} { $net setDoNotTouch 1 }
}
puts "scan enable tree: $::tree_buffer_count(scan_enable_tree) buffers in [expr {[lindex $tree_nets end 0] + 1}] levels"

# electrical repair
estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin

# nets that repair leaves crowded
# repair_design passes over nets that the timer holds constant, such as logic behind a tie cell, so a signal net still over the fanout limit gets a tree of its own
set crowded 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || $driver eq "NULL"} continue
    if {[[[$driver getInst] getMaster] getType] ne "CORE" || [string match *lgcp* [[[$driver getInst] getMaster] getName]]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}}]
    if {[llength $loads] <= $enable_fanout || "CLK" in $loads} continue
    buffer_tree $net $fanout_tree_buffers fanout_tree
    incr crowded
}
puts "crowded nets given a tree: $crowded"

# legal placement
detailed_placement
check_placement -verbose

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/place_$net.rpt
}

save_stage place
