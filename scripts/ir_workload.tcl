source flow/setup.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc fail {message} {
    puts "FAIL ir_workload: $message"
    exit 1
}

proc plain_name {name} {
    return [string map {\\ {} . /} $name]
}

set database [setting IR_DATABASE $build_dir/final.odb]
set parasitics [setting IR_SPEF $build_dir/signoff/parasitics/typ_1p20V_25C.spef]
set activity_file [setting IR_ACTIVITY $report_dir/workload_activity.txt]
set out_dir [setting IR_OUT $report_dir/ir_workload]
set power_table $out_dir/instances.tsv
set supply 1.2
set margin 1.25
set pads_per_rail 5

if {[catch {
    if {[setting IR_STAGE power] eq "power"} {
        foreach file [list $database $parasitics $activity_file] {
            if {![file readable $file]} { fail "$file is missing" }
        }
        file mkdir $out_dir

        # database, typical corner, parasitics
        set_thread_count $thread_count
        read_db $database
        read_timing typ
        read_constraints constraints/func.sdc
        read_spef $parasitics
        set block [ord::get_db_block]

        # bench activity of one run, the workload unless the file names another
        set handle [open $activity_file]
        set run_name workload
        set cycles 0
        set period_ns 0
        array set activity {}
        array set macro_watts {}
        while {[gets $handle line] >= 0} {
            set fields [split $line]
            switch -- [lindex $fields 0] {
                run { set run_name [lindex $fields 1] }
                cycles { lassign [lrange $fields 1 2] cycles period_ns }
                net { set activity([lindex $fields 1]) [lrange $fields 2 3] }
                macro { set macro_watts([lindex $fields 1]) [lindex $fields 2] }
                default { fail "$activity_file: unparsed line '$line'" }
            }
        }
        close $handle
        if {$cycles <= 0 || $period_ns <= 0} { fail "$activity_file has no cycle count" }

        # register outputs, named after the RTL register with a _reg suffix
        set registers 0
        set annotated 0
        foreach inst [all_registers -cells] {
            if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} continue
            incr registers
            set name [plain_name [get_full_name $inst]]
            if {![regsub {_reg$} $name {} register] || ![info exists activity($register)]} continue
            lassign $activity($register) rate duty
            foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
                set level [expr {[get_property $pin lib_pin_name] eq "Q_N" ? 1.0 - $duty : $duty}]
                set_power_activity -pins $pin -density [expr {$rate / $period_ns}] -duty $level
            }
            incr annotated
        }
        if {$annotated == 0} { fail "$activity_file names no register of the design" }

        # SRAM and clock gate pins, which keep their RTL instance names
        set kept_pins 0
        foreach inst [$block getInsts] {
            set name [plain_name [$inst getName]]
            set is_macro [expr {[[$inst getMaster] getType] eq "BLOCK"}]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
                if {!$is_macro && ![$iterm isOutputSignal]} continue
                set pin_name [[$iterm getMTerm] getName]
                if {![info exists activity($name/$pin_name)]} continue
                lassign $activity($name/$pin_name) rate duty
                set_power_activity -pins [get_pins [$inst getName]/$pin_name] -density [expr {$rate / $period_ns}] -duty $duty
                incr kept_pins
            }
            if {$is_macro && ![info exists macro_watts($name)]} { fail "$activity_file has no access power for SRAM $name" }
        }
        puts [format "estimate: activity from the RTL %s run over %d clk cycles of %g ns" $run_name $cycles $period_ns]
        puts [format "estimate: %d of %d registers annotated (%.1f%%), and %d pins of SRAMs and kept cells" \
            $annotated $registers [expr {100.0 * $annotated / $registers}] $kept_pins]

        # power, with each SRAM's clock energy taken from its counted accesses; the pad cells'
        # drivers draw from the pad supply, so their power stays off the core grid
        report_power
        set scene [sta::cmd_scene]
        set total 0.0
        set pad_total 0.0
        set timer_macros 0.0
        set counted_macros 0.0
        set table [open $power_table w]
        puts $table "instance\tcell\ttotal_w"
        foreach inst [$block getInsts] {
            set power [sta::instance_power [sta::find_instance [$inst getName]] $scene]
            set watts [lindex $power 3]
            set name [plain_name [$inst getName]]
            if {[string match PAD* [[$inst getMaster] getType]]} {
                set pad_total [expr {$pad_total + $watts}]
                set watts 0.0
            } elseif {[info exists macro_watts($name)]} {
                set timer_macros [expr {$timer_macros + $watts}]
                set watts [expr {$watts - [lindex $power 0] + $macro_watts($name)}]
                set counted_macros [expr {$counted_macros + $watts}]
            }
            puts $table "[$inst getName]\t[[$inst getMaster] getName]\t$watts"
            set total [expr {$total + $watts}]
        }
        close $table
        puts [format "estimate: SRAMs %.3f mW from counted accesses, the timer's own figure %.3f mW" \
            [expr {$counted_macros * 1e3}] [expr {$timer_macros * 1e3}]]
        puts [format "estimate: %s core power %.2f mW at the typical corner, pad cells %.2f mW left out" \
            $run_name [expr {$total * 1e3}] [expr {$pad_total * 1e3}]]
        set handle [open $out_dir/power.json w]
        puts $handle [format "{\"run\": \"%s\", \"power_mw\": %.4f}" $run_name [expr {$total * 1e3}]]
        close $handle

        # the solver adds the timer's own power of every Liberty cell to the power set for it, so
        # the drop is solved in a session of its own that reads no Liberty
        set ::env(IR_STAGE) grid
        exec openroad -no_init -no_splash -threads $thread_count -exit [file normalize [info script]] >@ stdout 2>@ stderr
    } else {
        # database without Liberty
        set_thread_count $thread_count
        read_db $database
        set block [ord::get_db_block]

        # the flow's set_layer_rc leaves its wire estimates in the layers' resistance, so the grid
        # takes the sheet and via resistances of the technology LEF again
        set handle [open $tech_lef]
        set layer ""
        while {[gets $handle line] >= 0} {
            set words [regexp -all -inline {\S+} $line]
            switch -- [lindex $words 0] {
                LAYER { set layer [expr {[llength $words] == 2 ? [lindex $words 1] : ""}] }
                END { set layer "" }
                RESISTANCE {
                    if {$layer eq ""} continue
                    set ohms [lindex $words end-1]
                    set tech_layer [[ord::get_db_tech] findLayer $layer]
                    if {$tech_layer eq "NULL" || ![string is double -strict $ohms]} { fail "$tech_lef: unparsed resistance of $layer" }
                    $tech_layer setResistance $ohms
                    set sheet($layer) $ohms
                }
            }
        }
        close $handle
        foreach layer {Metal1 Metal5 TopMetal1 TopMetal2 Via1 TopVia2} {
            if {![info exists sheet($layer)]} { fail "$tech_lef gives no resistance for $layer" }
        }

        # every rail is fed only at the bond pads of its own core supply pads on the top metal
        foreach {net_name master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { fail "no net $net_name" }
            set pads {}
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] eq $master} { lappend pads $inst }
            }
            set fed {}
            set pins 0
            foreach port [$net getBTerms] {
                foreach pin [$port getBPins] {
                    foreach box [$pin getBoxes] {
                        incr pins
                        set layer [[$box getTechLayer] getName]
                        if {$layer ne "TopMetal2"} { fail "$net_name pin on $layer, not on a pad's TopMetal2" }
                        set owner ""
                        foreach pad $pads {
                            set pad_box [$pad getBBox]
                            if {[$box xMax] >= [$pad_box xMin] && [$box xMin] <= [$pad_box xMax] &&
                                [$box yMax] >= [$pad_box yMin] && [$box yMin] <= [$pad_box yMax]} {
                                set owner [$pad getName]
                            }
                        }
                        if {$owner eq ""} {
                            fail "$net_name pin at ([expr {[$box xMin] / 1000.0}], [expr {[$box yMin] / 1000.0}]) um lies beside no $master"
                        }
                        lappend fed $owner
                    }
                }
            }
            set fed [lsort -unique $fed]
            if {$pins != $pads_per_rail || [llength $fed] != $pads_per_rail} {
                fail "$net_name has $pins pad pins on [llength $fed] $master pads, not $pads_per_rail"
            }
            puts "$net_name fed from [join $fed {, }]"
        }

        # power of each instance from the first session
        set handle [open $power_table]
        if {[gets $handle] ne "instance\tcell\ttotal_w"} { fail "$power_table: unexpected header" }
        array set instance_watts {}
        while {[gets $handle line] >= 0} {
            set fields [split $line \t]
            if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} { fail "$power_table: unparsed line '$line'" }
            set instance_watts([lindex $fields 0]) [lindex $fields 2]
        }
        close $handle
        set scene [sta::cmd_scene]
        foreach inst [$block getInsts] {
            if {![info exists instance_watts([$inst getName])]} { fail "$power_table has no power for [$inst getName]" }
            psm::set_inst_power $inst $scene $instance_watts([$inst getName])
        }

        # static drop of each rail
        foreach net_name {VDD VSS} {
            set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
        }
        foreach net_name {VDD VSS} {
            set voltage_file $out_dir/$net_name.voltage.csv
            file delete $voltage_file
            analyze_power_grid -net $net_name -voltage_file $voltage_file
            if {![file readable $voltage_file]} { fail "no voltage file for $net_name" }
            set handle [open $voltage_file]
            gets $handle header
            set worst -1.0
            set count 0
            while {[gets $handle line] >= 0} {
                set volts [lindex [split $line ,] 5]
                if {![string is double -strict $volts]} { fail "$voltage_file: unparsed line '$line'" }
                set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
                if {$drop > $worst} { set worst $drop }
                incr count
            }
            close $handle
            if {$count == 0} { fail "$voltage_file holds no pin" }
            puts [format "estimate: %s worst static drop %.2f mV (%.3f%%) at 1x, %.2f mV (%.3f%%) at %gx, over %d pins" \
                $net_name [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] \
                [expr {$worst * $margin * 1e3}] [expr {100.0 * $worst * $margin / $supply}] $margin $count]
        }
    }
} message]} {
    fail $message
}
if {[setting IR_STAGE power] eq "power"} {
    puts "ir_workload done, voltage files in $out_dir"
}
