source flow/setup.tcl
set mode $::env(HANDOFF_MODE)
set handoff_dir [file normalize $build_dir/handoff]

# slow corner and its parasitics
load_stage final slow
read_spef $handoff_dir/rocs_chip_[lindex $corner_suffix(slow) 0].spef

# one mode per session, because read_sdc adds to what an earlier file set
# the mode files source their neighbours by paths from the project root, so they are read from there
set constraint_dir [file normalize [expr {[info exists ::env(HANDOFF_CONSTRAINTS)] ? $::env(HANDOFF_CONSTRAINTS) : "constraints"}]]
cd [file dirname $constraint_dir]
set ::clock_tree_built 1
read_constraints $constraint_dir/$mode.sdc

write_sdc -no_timestamp $handoff_dir/rocs_chip_$mode.sdc
