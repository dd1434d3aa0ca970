source flow/setup.tcl
set clock_name clk
set latency_limit [expr {[info exists ::env(CLOCK_LATENCY_LIMIT)] ? $::env(CLOCK_LATENCY_LIMIT) : 3.5}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.6}]
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/final.odb"}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$report_dir/clock_report.txt"}]

# slow corner, func mode, tree built
set_thread_count $thread_count
read_db $database
read_timing {slow}
set_layer_settings
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# parasitics from the routing when there is any, else from the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef_file [file rootname $report_file].spef
    read_extracted_parasitics $database $spef_file
    set parasitics "extracted, capacitance scaled for the slow corner as sign-off scales it"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# every register and macro clock pin that clk reaches, timed from the clk port
sta::worst_slack_cmd max
set arrivals {}
set macro_pins 0
foreach pin [all_registers -clock $clock_name -clock_pins] {
    set reached [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clock_name ni $reached} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { error "no arrival at [get_full_name $pin]" }
    lappend arrivals [list $arrival [get_full_name $pin]]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { incr macro_pins }
}
if {[llength $arrivals] < 100} { error "only [llength $arrivals] clock pins of $clock_name found in $database" }
set arrivals [lsort -real -index 0 $arrivals]

set earliest [lindex $arrivals 0 0]
set latest [lindex $arrivals end 0]
set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
set skew [expr {$latest - $earliest}]

set report [open $report_file w]
puts $report "database $database"
puts $report "clock $clock_name, slow corner, late rising arrival from the port, parasitics $parasitics"
puts $report [format "clock pins %d, of them on macros %d" [llength $arrivals] $macro_pins]
puts $report [format "arrival earliest %.3f ns, mean %.3f ns, latest %.3f ns" $earliest $mean $latest]
puts $report ""
puts $report "earliest pins"
foreach entry [lrange $arrivals 0 4] { puts $report [format "  %.3f %s" {*}$entry] }
puts $report "latest pins"
foreach entry [lrange $arrivals end-4 end] { puts $report [format "  %.3f %s" {*}$entry] }
puts $report ""
set failures 0
foreach {item value limit} [list "insertion delay" $latest $latency_limit skew $skew $skew_limit] {
    set passed [expr {$value <= $limit}]
    puts $report [format "%s %-16s %.3f ns, limit %.3f ns" [expr {$passed ? "PASS" : "FAIL"}] $item $value $limit]
    if {!$passed} { incr failures }
}
close $report

set file [open $report_file]
puts [read $file]
close $file
if {$failures} { error "$failures clock targets missed, see $report_file" }
