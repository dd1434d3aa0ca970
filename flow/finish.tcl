source flow/setup.tcl
load_stage eco {slow fast}
set_layer_settings
file mkdir $report_dir

# core filler
# plain fill only, because decap cells next to the routed wiring break Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage final
write_def $build_dir/final.def

# extracted timing
read_extracted_parasitics $build_dir/final.odb $build_dir/final.spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc
read_corner_parasitics $build_dir/final.spef
report_slack $report_dir/timing_final.txt "func mode, routed, extracted parasitics"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/timing_final.txt
