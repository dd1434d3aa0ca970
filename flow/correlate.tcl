source flow/setup.tcl
set corner [expr {[info exists ::env(CORRELATE_CORNER)] ? $::env(CORRELATE_CORNER) : "slow"}]
set database [expr {[info exists ::env(CORRELATE_DB)] ? $::env(CORRELATE_DB) : "$build_dir/final.odb"}]
set modes [expr {[info exists ::env(CORRELATE_MODES)] ? $::env(CORRELATE_MODES) : {func shift bist}}]
set constraints_root [expr {[info exists ::env(CORRELATE_ROOT)] ? $::env(CORRELATE_ROOT) : "."}]
set work_dir [pwd]
file mkdir $report_dir

# one corner loaded, as in sign-off, so that generated clocks keep their own corner's latency
set_thread_count $thread_count
read_db $database
read_timing [list $corner]
set_layer_settings
set ::clock_tree_built 1
set spef $build_dir/correlation_$corner.spef

set summary [open $report_dir/correlation_$corner.txt w]
puts $summary [format "%-6s %-5s %9s %10s %6s %9s %6s %9s %6s %9s %6s" mode corner "setup WNS" "setup TNS" "fails" "hold WNS" "fails" \
    "slew" "fails" "cap" "fails"]
read_extracted_parasitics $database $spef
foreach mode $modes {
    sta::clear_sta
    read_corner_parasitics $spef
    cd $constraints_root
    read_constraints constraints/$mode.sdc
    cd $work_dir
    read_corner_parasitics $spef

    set electrical $report_dir/correlation_${mode}_${corner}_electrical.txt
    report_check_types -max_slew -max_capacitance -violators -no_line_splits -digits 4 > $electrical
    array set fails {slew 0 capacitance 0}
    array set worst {slew - capacitance -}
    foreach miss [electrical_misses $electrical] {
        lassign $miss kind pin slack
        incr fails($kind)
        if {$worst($kind) eq "-" || $slack < $worst($kind)} { set worst($kind) $slack }
    }
    puts $summary [format "%-6s %-5s %9.3f %10.3f %6d %9.3f %6d %9s %6d %9s %6d" $mode $corner \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
        $worst(slew) $fails(slew) $worst(capacitance) $fails(capacitance)]
    flush $summary
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 3 \
        > $report_dir/correlation_${mode}_${corner}_setup.txt
}
close $summary
