source flow/setup.tcl
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/final.odb"}]
set report_file [expr {[info exists ::env(CLOCK_LEVELS_REPORT)] ? $::env(CLOCK_LEVELS_REPORT) : "$report_dir/clock_levels.txt"}]

# slow corner, func mode, tree built
set_thread_count $thread_count
read_db $database
read_timing {slow}
set_layer_settings
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    read_extracted_parasitics $database [file rootname $report_file].spef
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set block [ord::get_db_block]

proc kind_of {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} { return gate }
    if {[string match clock_balance_* $name]} { return balance }
    if {[string match clock_trunk_* $name] || $name in {clock_tap clock_gate_tap}} { return trunk }
    return buffer
}

# walk the clk tree from its input pad, one level for every buffer or gate that is not a balance buffer
set pad_net ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set output [[$iterm getInst] findITerm p2c]
    if {$output ne "NULL"} { set pad_net [$output getNet] }
}
if {$pad_net eq ""} { error "no input pad on clk" }

set cells {}
set sinks {}
set queue [list [list $pad_net 0 0]]
while {[llength $queue]} {
    lassign [lindex $queue 0] net level balance
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set output ""
        foreach candidate {X GCLK} {
            set found [$inst findITerm $candidate]
            if {$found ne "NULL" && [$found getNet] ne "NULL" && [[$found getNet] getSigType] eq "CLOCK"} { set output $found }
        }
        if {$output eq "" || [$master isBlock]} {
            lappend sinks [list $level $balance [$inst getName]]
            continue
        }
        set kind [kind_of $inst]
        set next [expr {$kind eq "balance" ? $level : $level + 1}]
        set loads [llength [lmap load [[$output getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]
        set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
        set arrival [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max_rise]
        lappend cells [list $next $kind [$master getName] $loads $arrival $slew]
        lappend queue [list [$output getNet] $next [expr {$kind eq "balance" ? $balance + 1 : $balance}]]
    }
}

set report [open $report_file w]
puts $report "database $database, clock clk, slow corner, parasitics $parasitics"
puts $report "level is the count of buffers and gates from the clk pad, balance buffers not counted"
puts $report ""
puts $report [format "%-6s %-8s %-18s %6s %9s %11s %11s %11s %10s" level kind cell count "loads" "arrival min" "arrival avg" "arrival max" "slew max"]
set groups [dict create]
foreach cell $cells {
    lassign $cell level kind master loads arrival slew
    dict lappend groups [list $level $kind $master] [list $loads $arrival $slew]
}
foreach key [lsort -dictionary [dict keys $groups]] {
    set entries [dict get $groups $key]
    set arrivals [lmap entry $entries {lindex $entry 1}]
    set loads [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]]
    puts $report [format "%-6s %-8s %-18s %6d %9d %11.3f %11.3f %11.3f %10.3f" {*}$key [llength $entries] $loads \
        [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]]
}

puts $report ""
puts $report "totals by kind and cell"
set totals [dict create]
foreach cell $cells { dict incr totals [list [lindex $cell 1] [lindex $cell 2]] }
foreach key [lsort [dict keys $totals]] { puts $report [format "  %-8s %-18s %6d" {*}$key [dict get $totals $key]] }
puts $report [format "  %-27s %6d" "all clock cells" [llength $cells]]

puts $report ""
puts $report "sinks by level and balance buffers in their path"
set depths [dict create]
foreach sink $sinks { dict incr depths [lrange $sink 0 1] }
foreach key [lsort -dictionary [dict keys $depths]] { puts $report [format "  level %2d, %2d balance buffers: %6d sinks" {*}$key [dict get $depths $key]] }
close $report

set file [open $report_file]
puts [read $file]
close $file
