source flow/setup.tcl
set clock_name [expr {[info exists ::env(GATE_HOLD_CLOCK)] ? $::env(GATE_HOLD_CLOCK) : "clk"}]
set hold_limit [expr {[info exists ::env(GATE_HOLD_LIMIT)] ? $::env(GATE_HOLD_LIMIT) : 0.05}]
set database [expr {[info exists ::env(GATE_HOLD_DB)] ? $::env(GATE_HOLD_DB) : "$build_dir/final.odb"}]
set report_file [expr {[info exists ::env(GATE_HOLD_REPORT)] ? $::env(GATE_HOLD_REPORT) : "$report_dir/gate_hold.txt"}]
file mkdir [file dirname $report_file]

# fast corner alone, tree built
set_thread_count $thread_count
read_db $database
read_timing {fast}
set_layer_settings
set ::clock_tree_built 1
set block [ord::get_db_block]

# parasitics from the routing when there is any, else from the placement
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef_file [file rootname $report_file].spef
    read_extracted_parasitics $database $spef_file
    set parasitics "extracted, capacitance scaled for the fast corner as sign-off scales it"
} else {
    set parasitics "estimated from placement"
}

# gate cells by the RTL gate they were copied from
# the tree stage also puts a gate cell held open by a tie cell above ungated registers, and those cells belong to no RTL gate
set copies [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    if {[string match clock_ungated_head_* [$inst getName]]} continue
    set gate [regsub {_clone_[0-9]+$} [string map {\\ {}} [$inst getName]] {}]
    dict lappend copies $gate $inst
}

# the gate cell above a clock pin, through leaf, balance and repair buffers
proc gate_above {net} {
    global above
    set start [$net getName]
    if {[info exists above($start)]} { return $above($start) }
    set found ""
    for {set step 0} {$step < 64} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match sg13g2_*lgcp_* [$master getName]]} {
            if {![string match clock_ungated_head_* [$inst getName]]} { set found $inst }
            break
        }
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
        if {[$master isBlock] || [llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    set above($start) $found
    return $found
}

# worst hold or removal slack over pins, as {slack pin}, or empty when none is timed
proc worst_hold {pins} {
    set worst {}
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name $pin]] }
    }
    return $worst
}

proc slack_text {worst} {
    if {![llength $worst]} { return none }
    return [format %.3f [lindex $worst 0]]
}

set report [open $report_file w]
puts $report "database $database"
puts $report "clock $clock_name, fast corner, hold and removal slack, parasitics $parasitics"
puts $report "RTL gates in the netlist [dict size $copies], gate cells [tcl::mathop::+ {*}[lmap gate [dict keys $copies] {llength [dict get $copies $gate]}]]"
puts $report "copies counts the gate cells of a gate, the original with its copies, and enable is the worst hold at their GATE and SCE pins"
puts $report [format "hold limit %.3f ns" $hold_limit]

set failures {}
set passes {}
foreach mode {func shift bist} {
    sta::clear_sta
    if {$routed} { read_corner_parasitics $spef_file }
    read_constraints constraints/$mode.sdc
    if {$routed} {
        read_corner_parasitics $spef_file
    } else {
        estimate_parasitics -placement
    }

    # registers of the clock by the gate above them
    set registers [dict create]
    set clock_pins 0
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        if {$clock_name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
        set gate [gate_above [[sta::sta_to_db_pin $pin] getNet]]
        set group [expr {$gate eq "" ? "" : [regsub {_clone_[0-9]+$} [string map {\\ {}} [$gate getName]] {}]}]
        dict set registers $group [get_cells -of_objects $pin] 1
        incr clock_pins
    }
    if {$clock_pins < 100} { error "only $clock_pins clock pins of $clock_name found in $database in $mode mode" }

    # worst hold into each group's registers and at its gate cells' enables
    set rows {}
    set missed [llength $failures]
    dict for {group members} $registers {
        set data_pins {}
        foreach cell [dict keys $members] {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {![get_property $pin is_clock]} { lappend data_pins $pin }
            }
        }
        set enable_pins {}
        set cells 0
        if {$group ne ""} {
            foreach inst [dict get $copies $group] {
                foreach name {GATE SCE} { lappend enable_pins [get_pins [$inst getName]/$name] }
            }
            set cells [llength [dict get $copies $group]]
        }
        lappend rows [list $group [dict size $members] $cells [worst_hold $data_pins] [worst_hold $enable_pins]]
    }
    set gated [lsort -real -index {3 0} [lmap row $rows {expr {[lindex $row 0] ne "" && [llength [lindex $row 3]] ? $row : [continue]}}]]
    set untimed [lsort -index 0 [lmap row $rows {expr {[lindex $row 0] ne "" && ![llength [lindex $row 3]] ? $row : [continue]}}]]
    set ungated [lmap row $rows {expr {[lindex $row 0] eq "" ? $row : [continue]}}]

    # gates whose registers are on other clocks alone
    set elsewhere [dict create]
    foreach group [dict keys $copies] {
        if {[dict exists $registers $group]} continue
        set clocks [lmap clock [get_property [get_pins [[lindex [dict get $copies $group] 0] getName]/CLK] clocks] {get_name $clock}]
        dict incr elsewhere [expr {[llength $clocks] ? [join [lsort $clocks] +] : "no clock"}]
    }

    puts $report ""
    puts $report "mode $mode, clock pins $clock_pins, gates [expr {[llength $gated] + [llength $untimed]}]"
    if {[dict size $elsewhere]} {
        puts $report "gates not above $clock_name registers, not listed: [join [lmap {clocks count} $elsewhere {format "%d on %s" $count $clocks}] {, }]"
    }
    puts $report [format "%-72s %9s %6s %8s %8s  %s" gate registers copies "hold ns" "enable" endpoint]
    foreach row [concat $gated $untimed $ungated] {
        lassign $row group count cells worst enable
        set name $group
        set enable_text [slack_text $enable]
        if {$group eq ""} {
            set name "no gate"
            set cells -
            set enable_text -
        }
        puts $report [format "%-72s %9d %6s %8s %8s  %s" $name $count $cells [slack_text $worst] $enable_text [lindex $worst 1]]

        if {![llength $worst]} {
            lappend failures [format "FAIL %-5s %s: no timed hold path into its %d registers" $mode $name $count]
            continue
        }
        if {[lindex $worst 0] < $hold_limit} {
            lappend failures [format "FAIL %-5s %s: hold %.3f ns at %s, limit %.3f ns" $mode $name {*}$worst $hold_limit]
        }
        if {[llength $enable] && [lindex $enable 0] < $hold_limit} {
            lappend failures [format "FAIL %-5s %s: gate enable hold %.3f ns at %s, limit %.3f ns" $mode $name {*}$enable $hold_limit]
        }
    }
    if {![llength $gated] && ![llength $untimed]} {
        lappend failures [format "FAIL %-5s no gate found above the %s registers" $mode $clock_name]
    } elseif {[llength $failures] == $missed} {
        set worst [lindex $gated 0]
        lappend passes [format "PASS %-5s %d gates and the registers under no gate, worst gated hold %.3f ns (%s), limit %.3f ns" \
            $mode [llength $gated] [lindex $worst 3 0] [lindex $worst 0] $hold_limit]
    }
}

puts $report ""
foreach line [concat $passes $failures] { puts $report $line }
close $report

set file [open $report_file]
puts [read $file]
close $file
if {[llength $failures]} { error "[llength $failures] gate hold checks missed, see $report_file" }
