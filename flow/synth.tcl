yosys -import
source flow/setup.tcl
file mkdir $build_dir $report_dir

set cell_library [lindex [corner_libraries slow] 0]
foreach library [corner_libraries slow] {
    read_liberty -lib $library
}

# elaboration
read_slang --top $design_name --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_name

# register arrays
# arrays become flops word by word before the memory passes run. Their port merging would widen an
# array written at constant indices (the packer's windows) into two 136-bit words and renumber its flops
yosys proc
memory_collect
memory_map

# registers kept apart
# synthesis would merge registers that always hold the same value (a Gray pointer's top bit and its
# binary twin, the decoders' write enables) under one name of its choosing, which the comparison of
# the final netlist with the RTL must then pair by proof. Each register keeps its own flop and name
setattr -set keep 1 t:$*dff*

# generic synthesis, hierarchy kept
# state machines keep their RTL encoding, so that the state flops pair by name with the RTL's registers
synth -top $design_name -nofsm
opt_clean -purge

# flops named after their registers
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# mapping
set dont_use_arguments {}
foreach cell $dont_use_cells {
    lappend dont_use_arguments -dont_use $cell
}
dfflibmap -liberty $cell_library {*}$dont_use_arguments
opt

set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver_cell"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script $abc_script -liberty $cell_library {*}$dont_use_arguments -constr $build_dir/abc.constr -D $clock_period_ps
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# reports
tee -o $report_dir/synth_check.txt check -mapped -assert
tee -q -o $report_dir/synth_stat.txt stat -liberty $cell_library

proc unit_of {module} {
    set path [expr {[string first "\$" $module] < 0 ? $module : [string range $module [expr {[string first "\$" $module] + 1}] end]}]
    set parts [split $path "."]
    if {[lindex $parts 1] ne "u_core"} { return [lindex $parts 0] }
    set unit [lrange $parts 0 1]
    foreach part [lrange $parts 2 end] {
        lappend unit $part
        if {[string match u_* $part]} break
    }
    return [join [lrange $unit 1 end] "."]
}

set library [open $cell_library]
set cell_areas [dict create]
foreach {match cell area} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?area\s*:\s*([0-9.]+)} [read $library]] {
    dict set cell_areas $cell $area
}
close $library

# cells and area per unit, pads and SRAMs left out
set units [dict create]
dict for {cell area} $cell_areas {
    set plain [expr {![string match sg13g2_buf_* $cell] && ![string match sg13g2_tie* $cell]}]
    foreach line [split [tee -q -s result.string select -list t:$cell] "\n"] {
        set module [lindex [split [string trim $line] "/"] 0]
        if {$module eq ""} continue
        set unit [unit_of $module]
        if {![dict exists $units $unit]} { dict set units $unit {0 0 0.0} }
        lassign [dict get $units $unit] cells logic total
        dict set units $unit [list [incr cells] [expr {$logic + $plain}] [expr {$total + $area}]]
    }
}

set report [open $report_dir/synth_units.txt w]
puts $report [format "%-40s %10s %10s %12s" unit cells logic area_um2]
set total_cells 0
set total_logic 0
set total_area 0.0
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] cells logic area
    puts $report [format "%-40s %10d %10d %12.0f" $unit $cells $logic $area]
    incr total_cells $cells
    incr total_logic $logic
    set total_area [expr {$total_area + $area}]
}
puts $report [format "%-40s %10d %10d %12.0f" total $total_cells $total_logic $total_area]
puts $report "\nlogic leaves out buffers (sg13g2_buf_*) and ties (sg13g2_tie*); pads and SRAMs are not counted"
close $report

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
