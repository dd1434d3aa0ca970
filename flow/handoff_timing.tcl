source flow/setup.tcl
set corner $::env(HANDOFF_CORNER)
set corner_name [lindex $corner_suffix($corner) 0]
set handoff_dir [file normalize $build_dir/handoff]

# one corner per session
# with several corners loaded, a generated or forwarded clock mixes their latencies and the fast view gets the slow clock-to-output
load_stage final $corner
read_spef $handoff_dir/rocs_chip_$corner_name.spef

# functional constraints
# the mode files source their neighbours by paths from the project root, so they are read from there
set constraint_dir [file normalize [expr {[info exists ::env(HANDOFF_CONSTRAINTS)] ? $::env(HANDOFF_CONSTRAINTS) : "constraints"}]]
cd [file dirname $constraint_dir]
set ::clock_tree_built 1
read_constraints $constraint_dir/func.sdc

write_timing_model -library_name rocs_chip_$corner_name -cell_name rocs_chip $handoff_dir/rocs_chip_$corner_name.lib
