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
# the board's driving cell is left out, since write_timing_model would count its delay into every input arc and the integrator's own driver comes in its place
set sdc_file [open $constraint_dir/func.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
if {[regsub -all -line {^set_driving_cell .*$} $sdc_text {# set_driving_cell left out of the timing model} sdc_text] != 1} {
    error "$constraint_dir/func.sdc: expected one set_driving_cell line to leave out of the timing model"
}
set model_sdc [file dirname $handoff_dir]/handoff_model_$corner_name.sdc
set sdc_file [open $model_sdc w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
read_constraints $model_sdc

write_timing_model -library_name rocs_chip_$corner_name -cell_name rocs_chip $handoff_dir/rocs_chip_$corner_name.lib
