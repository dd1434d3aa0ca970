source flow/setup.tcl
set_thread_count $thread_count
read_db $build_dir/final.odb
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# abstract
write_abstract_lef -bloat_occupied_layers $handoff_dir/rocs_chip.lef

# netlists
# bond pads, fill, decap, pad fillers and corners have no logic, so they are left out of the plain netlist and kept in the one with supplies
set layout_only {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    if {[string match COVER* [$master getType]] || [string match *SPACER [$master getType]]} {
        lappend layout_only [$master getName]
    }
}
write_verilog -remove_cells $layout_only $handoff_dir/rocs_chip.v
write_verilog -include_pwr_gnd $handoff_dir/rocs_chip_pg.v

# parasitics
# the flow's set_layer_rc leaves its estimates in the database's cut resistances, so sign-off's values are set back first
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build_dir/handoff.spef

# one copy per corner
# sign-off extracts once and scales the capacitance unit, by 1.12 at the slow corner and 0.88 at the fast one
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    set extracted [open $build_dir/handoff.spef]
    set copy [open $handoff_dir/rocs_chip_[lindex $corner_suffix($corner) 0].spef w]
    while {[gets $extracted line] >= 0 && ![string match {\*C_UNIT *} $line]} {
        puts $copy $line
    }
    if {$line ne "*C_UNIT 1 PF"} {
        error "$build_dir/handoff.spef: header has '$line' where '*C_UNIT 1 PF' was expected"
    }
    puts $copy "*C_UNIT $scale PF"
    fcopy $extracted $copy
    close $extracted
    close $copy
}
