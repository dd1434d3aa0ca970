source flow/setup.tcl
load_stage place {slow fast}
set_layer_settings
read_constraints constraints/func.sdc
source constraints/flow.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc pad_output_of {port} {
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        set output [[$iterm getInst] findITerm p2c]
        if {$output ne "NULL"} { return $output }
    }
    error "port $port reaches no input pad"
}

# clk sinks and their centre
set pad_output [pad_output_of clk]
set pad_net [$pad_output getNet]
set forward_cell [$block findInst u_hout_clock_output/u_cell]
if {$forward_cell eq "NULL"} { error "the forwarding buffer of hout_clk, u_hout_clock_output/u_cell, is missing" }
set forward_input [$forward_cell findITerm A]
set sinks [lmap iterm [$pad_net getITerms] {expr {$iterm eq $pad_output || $iterm eq $forward_input ? [continue] : $iterm}}]

# the forwarding buffer of hout_clk is no sink of the tree, and joins a leaf of the host output registers below
$forward_cell setDoNotTouch 0
$forward_input disconnect
set sum_x 0.0
set sum_y 0.0
foreach iterm $sinks {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set centre_x [expr {round($sum_x / [llength $sinks])}]
set centre_y [expr {round($sum_y / [llength $sinks])}]

# trunk path
# the trunk enters the core beside the pad, runs west along the north edge above the target file and then south to the centre of the sinks
set pin [$pad_output getBBox]
set row [expr {round($row_height * $dbu)}]
set entry_x [expr {min(([$pin xMin] + [$pin xMax]) / 2, [$core xMax] - 10 * $row)}]
set entry_y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $row), [$core yMax] - 2 * $row)}]
set west_leg [expr {abs($entry_x - $centre_x)}]
set south_leg [expr {abs($entry_y - $centre_y)}]
set stages [expr {max(1, round(($west_leg + $south_leg) / ($trunk_spacing * $dbu)))}]
set step [expr {double($west_leg + $south_leg) / $stages}]

set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu) + $row}]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc clear_of_macros {x y} {
    foreach box $::obstacles {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# trunk buffers
# nets are named apart from their drivers, because a parasitics file reads NAME:N as a pin of an instance of that name
set buffer_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_buffers {}
set trunk_nets {}
set input_net $pad_net
foreach iterm $sinks { $iterm disconnect }
for {set stage 0} {$stage <= $stages} {incr stage} {
    set along [expr {$stage * $step}]
    if {$along <= $west_leg} {
        set x [expr {round($entry_x + ($centre_x < $entry_x ? -1 : 1) * $along)}]
        set y $entry_y
    } else {
        set x $centre_x
        set y [expr {round($entry_y + ($centre_y < $entry_y ? -1 : 1) * ($along - $west_leg))}]
    }
    lassign [clear_of_macros $x $y] x y
    set name [expr {$stage == $stages ? "clock_tap" : "clock_trunk_$stage"}]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output_net
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend trunk_buffers $buffer
    lappend trunk_nets $input_net
    set input_net $output_net
}
set tap_net $input_net
foreach iterm $sinks { $iterm connect $tap_net }

# decap beside each trunk buffer
# the buffers are legalized with padding the width of a decap on either side, so the decaps then drop into free sites
set decap_master [[ord::get_db] findMaster $trunk_decap]
set decap_sites [expr {[$decap_master getWidth] / round($site_width * $dbu)}]
set buffer_names [lmap buffer $trunk_buffers {$buffer getName}]
set_placement_padding -instances $buffer_names -left $decap_sites -right $decap_sites
detailed_placement
set_placement_padding -instances $buffer_names -left 0 -right 0
set decaps 0
foreach buffer $trunk_buffers {
    lassign [$buffer getLocation] x y
    foreach side {left right} {
        set decap [odb::dbInst_create $block $decap_master [$buffer getName]_decap_$side]
        set decap_x [expr {$side eq "left" ? $x - [$decap_master getWidth] : $x + [$buffer_master getWidth]}]
        $decap setOrient [$buffer getOrient]
        $decap setLocation $decap_x $y
        $decap setPlacementStatus FIRM
        incr decaps
    }
    $buffer setPlacementStatus FIRM
}
global_connect

# trunk wiring
# double width and spacing on Metal4 and Metal5, where the non-leaf clock nets are routed
create_ndr -name clock_trunk -width {Metal4 *2 Metal5 *2} -spacing {Metal4 *2 Metal5 *2}
foreach net [lrange $trunk_nets 1 end] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]
set_dont_touch [get_cells $buffer_names]

# host output registers
# each host output pad is driven by its register through three delay cells
set host_registers {}
foreach bterm [$block getBTerms] {
    if {![string match hout_* [$bterm getName]] || [$bterm getName] eq "hout_clk"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set pad_input [[$iterm getInst] findITerm c2p]
        if {$pad_input eq "NULL"} continue
        set register [[[$pad_input getNet] getFirstOutput] getInst]
        while {[$register findITerm CLK] eq "NULL"} {
            set register [[[[$register findITerm A] getNet] getFirstOutput] getInst]
        }
        lappend host_registers [$register getName]
    }
}
if {[llength $host_registers] != 17} { error "found [llength $host_registers] host output registers, not 17" }

# clock gates beside their registers
# the gate cell has drive strength 1, so every gate is cloned once for each leaf of its registers, and each clone drives one leaf buffer at the centre of its registers
# the registers are split by halving along the longer side, which keeps the clones' loads within one register of each other
# a group wider than the leaf reach is halved again
proc split_sinks {entries parts} {
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$parts <= 1 && ([llength $entries] == 1 || $span <= $::leaf_reach * $::dbu)} { return [list [lmap entry $entries {lindex $entry 0}]] }
    set parts [expr {max($parts, 2)}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set ordered [lsort -integer -index $axis $entries]
    set first [expr {$parts / 2}]
    set cut [expr {round([llength $ordered] * double($first) / $parts)}]
    return [concat [split_sinks [lrange $ordered 0 [expr {$cut - 1}]] $first] [split_sinks [lrange $ordered $cut end] [expr {$parts - $first}]]]
}

proc place_at {inst x y} {
    global core
    set master [$inst getMaster]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}


set gated_leaf_master [[ord::get_db] findMaster $gated_leaf_buffer]
set gate_clones 0
set gated_leaves {}
set gated_roots {}
foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} continue
    lappend gated_roots [[[$gate findITerm CLK] getNet] getName]
    set output_net [[$gate findITerm GCLK] getNet]
    set entries {}
    foreach iterm [$output_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend entries [list $iterm $x $y]
    }
    set groups [split_sinks $entries [expr {([llength $entries] + $leaf_fanout - 1) / $leaf_fanout}]]
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set clone $gate
        } else {
            set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
            foreach pin {CLK GATE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            # the test enable comes from the scan-enable leaf of one of the clone's own registers, which lies beside it
            set enable_net [[$gate findITerm SCE] getNet]
            foreach iterm $group {
                set register_enable [[$iterm getInst] findITerm SCE]
                if {$register_enable ne "NULL" && [$register_enable getNet] ne "NULL"} {
                    set enable_net [$register_enable getNet]
                    break
                }
            }
            set kept [$enable_net isDoNotTouch]
            $enable_net setDoNotTouch 0
            [$clone findITerm SCE] connect $enable_net
            $enable_net setDoNotTouch $kept
            set clone_net [odb::dbNet_create $block [$gate getName]_clone_${index}_clock]
            $clone_net setSigType CLOCK
            [$clone findITerm GCLK] connect $clone_net
            incr gate_clones
        }
        set leaf [odb::dbInst_create $block $gated_leaf_master clock_gated_leaf_[llength $gated_leaves]]
        set leaf_net [odb::dbNet_create $block clock_gated_leaf_net_[llength $gated_leaves]]
        $leaf_net setSigType CLOCK
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $leaf_net
        }
        [$leaf findITerm A] connect [[$clone findITerm GCLK] getNet]
        [$leaf findITerm X] connect $leaf_net
        set centre_x [expr {$sum_x / [llength $group]}]
        set centre_y [expr {$sum_y / [llength $group]}]
        place_at $leaf $centre_x $centre_y
        place_at $clone [expr {$centre_x - [$gated_leaf_master getWidth]}] $centre_y
        lappend gated_leaves $leaf
        incr index
    }
}
set gated_roots [lsort -unique $gated_roots]

# scan-enable fanout
# a copy takes its test enable from the scan-enable leaf of one of its registers, and a leaf that this crowds past the fanout limit gets a twin of its buffer at the centre of the half of its loads that the twin takes over
set enable_twins 0
set crowded 1
while {$crowded} {
    set crowded 0
    foreach net [$block getNets] {
        if {![string match scan_enable_tree_net_* [$net getName]] && ![string match scan_enable_twin_net_* [$net getName]]} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] <= $leaf_fanout} continue
        set original [[$net getFirstOutput] getInst]
        set parent [[$original findITerm A] getNet]
        set twin [odb::dbInst_create $block [$original getMaster] scan_enable_twin_$enable_twins]
        set twin_net [odb::dbNet_create $block scan_enable_twin_net_$enable_twins]
        set kept [$parent isDoNotTouch]
        $parent setDoNotTouch 0
        [$twin findITerm A] connect $parent
        $parent setDoNotTouch $kept
        [$twin findITerm X] connect $twin_net
        set ordered [lsort -integer -index 0 [lmap iterm $loads {list [lindex [$iterm getAvgXY] 1] $iterm}]]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        set sum_x 0
        set sum_y 0
        set moved [lrange $ordered 0 [expr {[llength $ordered] / 2 - 1}]]
        foreach entry $moved {
            set iterm [lindex $entry 1]
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $twin_net
        }
        $net setDoNotTouch $kept
        $twin_net setDoNotTouch $kept
        place_at $twin [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
        incr enable_twins
        set crowded 1
    }
}
puts "scan-enable buffer twins for the gate copies: $enable_twins"

# ungated registers in a gated tree
# a gated register sits two cells below its tree leaf, a clone and a leaf buffer, so the ungated registers of the same clock take the same two cells: a gate cell held open by a tie cell and a leaf buffer
# the host output registers keep their own branch below
set head_master [lindex [lmap gate [$block getInsts] {expr {[string match sg13g2_*lgcp_* [[$gate getMaster] getName]] ? [$gate getMaster] : [continue]}}] 0]
set tie_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set ungated_heads 0
foreach root $gated_roots {
    set net [$block findNet $root]
    set entries {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] || [$inst getName] in $host_registers} continue
        lassign [$iterm getAvgXY] found x y
        lappend entries [list $iterm $x $y]
    }
    if {![llength $entries]} continue
    foreach group [split_sinks $entries [expr {([llength $entries] + $leaf_fanout - 1) / $leaf_fanout}]] {
        set head [odb::dbInst_create $block $head_master clock_ungated_head_$ungated_heads]
        set tie [odb::dbInst_create $block $tie_master clock_ungated_tie_$ungated_heads]
        set tie_net [odb::dbNet_create $block clock_ungated_tie_net_$ungated_heads]
        [$tie findITerm [lindex $tie_high 1]] connect $tie_net
        [$head findITerm GATE] connect $tie_net
        [$head findITerm SCE] connect $tie_net
        [$head findITerm CLK] connect $net
        set head_net [odb::dbNet_create $block clock_ungated_head_net_$ungated_heads]
        $head_net setSigType CLOCK
        [$head findITerm GCLK] connect $head_net
        set leaf [odb::dbInst_create $block $gated_leaf_master clock_ungated_leaf_$ungated_heads]
        set leaf_net [odb::dbNet_create $block clock_ungated_leaf_net_$ungated_heads]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $head_net
        [$leaf findITerm X] connect $leaf_net
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $leaf_net
        }
        set centre_x [expr {$sum_x / [llength $group]}]
        set centre_y [expr {$sum_y / [llength $group]}]
        place_at $leaf $centre_x $centre_y
        place_at $head [expr {$centre_x - [$gated_leaf_master getWidth]}] $centre_y
        place_at $tie [expr {$centre_x - [$gated_leaf_master getWidth] - [$head_master getWidth]}] $centre_y
        lappend gated_leaves $leaf
        incr ungated_heads
    }
}
puts "ungated register groups given an open gate and a leaf buffer: $ungated_heads"
puts "clock gate clones: $gate_clones, gated leaf buffers [llength $gated_leaves]"
detailed_placement

# trees below the tap and on the other clocks
# the tree builder is given these nets, so that it leaves the trunk and the gated leaves alone
# its buffers stay where the tree puts them and are legalized afterwards, because moving them clear of the macros left leaves up to 1 mm from their registers
set clock_nets [list [$tap_net getName]]
foreach port {adc_clk hin_clk tck} {
    lappend clock_nets [[[pad_output_of $port] getNet] getName]
}
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf $tree_root_buffer -buf_list $tree_buffers \
    -sink_clustering_enable -sink_clustering_size $leaf_fanout -sink_clustering_max_diameter $head_diameter \
    -distance_between_buffers $tree_buffer_distance -apply_ndr none -dont_use_dummy_load -no_insertion_delay -repair_clock_nets -no_obstruction_aware

# a leaf buffer on a clock net, placed at the centre of the clock pins that it takes over
proc add_leaf {name master parent iterms} {
    global block
    set leaf [odb::dbInst_create $block $master $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $parent
    [$leaf findITerm X] connect $leaf_net
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $leaf_net
    }
    $leaf setLocation [expr {$sum_x / [llength $iterms] - [$master getWidth] / 2}] [expr {$sum_y / [llength $iterms] - [$master getHeight] / 2}]
    $leaf setPlacementStatus PLACED
}

# registers on branch buffers
# the tree builder hangs a few registers straight on buffers that also feed lower levels, which clocks them a level early through a long wire, so they get a leaf buffer of their own at their centre
set extra_leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tree_buffers} continue
    if {[string match clock_*gated_leaf_* [[$driver getInst] getName]]} continue
    set registers {}
    set branches 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] in $tree_buffers} {
            incr branches
        } else {
            lappend registers $iterm
        }
    }
    if {!$branches || ![llength $registers]} continue
    add_leaf clock_leaf_$extra_leaves [[$driver getInst] getMaster] $net $registers
    incr extra_leaves
}
puts "leaf buffers for registers on branch buffers: $extra_leaves"

# host output branch
# the host output registers and the forwarding buffer of hout_clk share the leaves of one branch, so hout_clk leaves with the registers' own clock
# the branch hangs beside the tree leaf that it replaces, one level above the registers' leaf buffers elsewhere, because its leaves spread along 1.7 mm of pads and its long wires took that level's delay (0.32 ns late at the same depth)
set host_iterms [lmap name $host_registers {[$block findInst $name] findITerm CLK}]
set first_leaf [[[[lindex $host_iterms 0] getNet] getFirstOutput] getInst]
set host_parent [[$first_leaf findITerm A] getNet]
set host_master [$first_leaf getMaster]
set old_leaves [lsort -unique [lmap iterm $host_iterms {[[$iterm getNet] getFirstOutput] getInst}]]

set branch [odb::dbInst_create $block $host_master clock_host_branch]
set branch_net [odb::dbNet_create $block clock_host_branch_net]
$branch_net setSigType CLOCK
[$branch findITerm A] connect $host_parent
[$branch findITerm X] connect $branch_net

set host_sinks [lsort -integer -index 0 [lmap iterm [concat $host_iterms [list $forward_input]] {list [lindex [$iterm getAvgXY] 2] $iterm}]]
set host_leaves [expr {([llength $host_sinks] + $leaf_fanout - 1) / $leaf_fanout}]
set group_size [expr {([llength $host_sinks] + $host_leaves - 1) / $host_leaves}]
set sum_x 0
set sum_y 0
for {set group 0} {$group < $host_leaves} {incr group} {
    set members [lmap entry [lrange $host_sinks [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]] {lindex $entry 1}]
    add_leaf clock_host_leaf_$group $host_master $branch_net $members
    lassign [[$block findInst clock_host_leaf_$group] getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
$branch setLocation [expr {$sum_x / $host_leaves}] [expr {$sum_y / $host_leaves}]
$branch setPlacementStatus PLACED
$forward_cell setDoNotTouch 1

# buffers that the host registers left without loads go, and so do their parents if nothing else hangs on them
set emptied 0
set candidates $old_leaves
while {[llength $candidates]} {
    set buffer [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    set net [[$buffer findITerm X] getNet]
    if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} continue
    set parent [[[$buffer findITerm A] getNet] getFirstOutput]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr emptied
    if {$parent ne "NULL" && [[[$parent getInst] getMaster] getName] in $tree_buffers} { lappend candidates [$parent getInst] }
}
puts "host output branch: [llength $host_registers] registers and the hout_clk buffer on $host_leaves leaves, $emptied emptied leaves removed"

# distant registers
# a register far from its leaf buffer sees a slow clock edge, so registers beyond the leaf reach move to a sibling leaf buffer at their centre, which keeps them at the same depth
set sibling_leaves 0
set reach [expr {round($leaf_reach * $dbu)}]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tree_buffers} continue
    if {[string match clock_*gated_leaf_* [[$driver getInst] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set distant {}
    set branches 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] in $tree_buffers} { incr branches }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} { lappend distant [list $iterm $x $y] }
    }
    if {$branches || ![llength $distant]} continue
    add_leaf clock_sibling_$sibling_leaves [[$driver getInst] getMaster] [[[$driver getInst] findITerm A] getNet] [lmap entry $distant {lindex $entry 0}]
    incr sibling_leaves
}
puts "sibling leaf buffers for distant registers: $sibling_leaves"

# clock fanout
# the tree builder leaves some roots driving 16 buffers, over the kit's fanout limit of 8 that binds clocks too, so such a driver gets a twin beside it that takes the western half of its loads
set twins 0
set crowded 1
while {$crowded} {
    set crowded 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tree_buffers} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] <= $leaf_fanout} continue
        set original [$driver getInst]
        set twin [odb::dbInst_create $block [$original getMaster] clock_twin_$twins]
        set twin_net [odb::dbNet_create $block clock_twin_net_$twins]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect [[$original findITerm A] getNet]
        [$twin findITerm X] connect $twin_net
        set ordered [lsort -integer -index 0 [lmap iterm $loads {list [lindex [$iterm getAvgXY] 1] $iterm}]]
        foreach entry [lrange $ordered 0 [expr {[llength $ordered] / 2 - 1}]] {
            set iterm [lindex $entry 1]
            $iterm disconnect
            $iterm connect $twin_net
        }
        $twin setLocation {*}[$original getLocation]
        $twin setPlacementStatus PLACED
        incr twins
        set crowded 1
    }
}
puts "clock buffer twins: $twins"
detailed_placement

# leaf sizes
# every leaf buffer below a clone or a head starts at the smallest size and steps up until its clock slew at the slow corner is within the target
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source constraints/flow.tcl
foreach leaf $gated_leaves { $leaf swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes 0]] }
for {set round 0} {$round < [llength $leaf_sizes]} {incr round} {
    estimate_parasitics -placement
    set resized 0
    foreach leaf $gated_leaves {
        set slew [get_property [get_pins [$leaf getName]/X] slew_max_rise]
        set step [lsearch $leaf_sizes [[$leaf getMaster] getName]]
        if {$slew > $leaf_slew_target && $step < [llength $leaf_sizes] - 1} {
            $leaf swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes [expr {$step + 1}]]]
            incr resized
        }
    }
    puts "leaf sizing round $round: $resized leaves stepped up"
    if {!$resized} break
}
set sizes [dict create]
foreach leaf $gated_leaves { dict incr sizes [[$leaf getMaster] getName] }
puts "leaf buffer sizes: $sizes"
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source constraints/flow.tcl

# the placement estimate misorders the branches against the routed Metal4 and Metal5 clock, so the branches are balanced on global route parasitics
proc routed_estimate {} {
    detailed_placement
    global_route -allow_congestion
    estimate_parasitics -global_routing
}

set balance_master [[ord::get_db] findMaster $balance_buffer]
set balance_buffers 0

# head trim
# a head whose registers are all clocked well ahead of the latest ones gets balance buffers in front of it, and the lowest latest arrival of the rounds so far is a ceiling that no head is pushed past
set ceiling ""
for {set round 0} {$round < $balance_rounds} {incr round} {
    routed_estimate
    set heads [dict create]
    set latest 0.0
    foreach sink [clock_sinks clk] {
        lassign $sink arrival leaf head
        if {$arrival > $latest} {
            set latest $arrival
            set latest_head [$head getName]
        }
        dict lappend heads $head $arrival
    }
    if {$ceiling eq "" || $latest < $ceiling} { set ceiling $latest }
    set trimmed 0
    dict for {head arrivals} $heads {
        if {[$head getName] eq "clock_host_branch"} continue
        set input [trimmable_clock_head $head $tree_buffers]
        if {$input eq "NULL"} continue
        set room [expr {int(($ceiling - [tcl::mathfunc::max {*}$arrivals]) / $balance_step)}]
        set need [expr {int(ceil(($ceiling - $skew_target - [tcl::mathfunc::min {*}$arrivals]) / $balance_step))}]
        if {min($room, $need) > 0} {
            incr balance_buffers [insert_clock_delay $input [expr {min($room, $need)}] $balance_master clock_balance]
            incr trimmed
        }
    }
    puts [format "trim round %d: latest %.3f ns behind %s, ceiling %.3f ns, %d heads trimmed" $round $latest $latest_head $ceiling $trimmed]
    if {!$trimmed} break
}
detailed_placement
estimate_parasitics -placement

# scan enable hold
# the scan enable reaches every scan flop through one buffer tree and arrives ahead of the tree's clock, so delay cells go in at its root rather than on thousands of leaves
set delay_master [[ord::get_db] findMaster $scan_enable_delay]
set enable_output [[$block findInst u_scan_enable/u_cell] findITerm X]
set delays 0
while {[get_property [lindex [find_timing_paths -through [get_pins u_scan_enable/u_cell/X] -path_delay min -sort_by_slack] 0] slack] < $hold_margin} {
    if {$delays == 16} { error "scan enable hold is not met after $delays delay cells" }
    set net [$enable_output getNet]
    set delay [odb::dbInst_create $block $delay_master scan_enable_delay_$delays]
    set delayed [odb::dbNet_create $block scan_enable_delay_net_$delays]
    foreach iterm [$net getITerms] {
        if {$iterm eq $enable_output} continue
        $iterm disconnect
        $iterm connect $delayed
    }
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed
    lassign [$enable_output getAvgXY] found x y
    $delay setLocation [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
    $delay setPlacementStatus PLACED
    incr delays
}
puts "scan enable delay cells: $delays"
estimate_parasitics -placement

# transmitter data hold
# tx_data leaves its registers on the same clk edge that raises tx_clk through the divider register and its pad, and reaches the pad first, so delay cells go in front of each tx_data pad to hold it past the forwarded edge at every corner
set transmit_delays 0
foreach bterm [$block getBTerms] {
    if {![string match {tx_data*} [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set pad_input [[$iterm getInst] findITerm c2p]
        if {$pad_input eq "NULL"} continue
        for {set cell 0} {$cell < $transmit_delay_cells} {incr cell} {
            set net [$pad_input getNet]
            set delay [odb::dbInst_create $block $delay_master transmit_delay_$transmit_delays]
            set delayed [odb::dbNet_create $block transmit_delay_net_$transmit_delays]
            $pad_input disconnect
            $pad_input connect $delayed
            [$delay findITerm A] connect $net
            [$delay findITerm X] connect $delayed
            lassign [$pad_input getAvgXY] found x y
            $delay setLocation [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
            $delay setPlacementStatus PLACED
            incr transmit_delays
        }
    }
}
estimate_parasitics -placement

file mkdir $report_dir
report_slack $report_dir/timing_cts_tree.txt "func mode after the tree, before repair, placement parasitics"

# timing repair at both corners
# the clones' enables and test enables now spread over their registers' leaves, so their nets are repaired for slew and capacitance first
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_slack $report_dir/timing_cts.txt "func mode after the tree and repair, placement parasitics"
set report [open $report_dir/cts.txt w]
puts $report "trunk buffers [llength $trunk_buffers] ($trunk_buffer), decaps $decaps, tap at ([expr {$centre_x / $dbu}], [expr {$centre_y / $dbu}]) um"
puts $report "leaf buffers added $extra_leaves for registers on branch buffers, $host_leaves for host output registers and $sibling_leaves for distant registers, clock buffer twins $twins"
puts $report "scan-enable buffer twins $enable_twins"
puts $report "clock gate clones $gate_clones, gated and ungated leaf buffers [llength $gated_leaves] ($sizes), ungated heads $ungated_heads (open [$head_master getName] with [lindex $tie_high 0])"
puts $report "balance buffers $balance_buffers ($balance_buffer), scan enable delay cells $delays ($scan_enable_delay), tx_data delay cells $transmit_delays"
puts $report "trunk length [expr {($west_leg + $south_leg) / $dbu}] um, west [expr {$west_leg / $dbu}] um, south [expr {$south_leg / $dbu}] um"
close $report
report_clock_skew -setup >> $report_dir/cts.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/cts.txt

save_stage cts
