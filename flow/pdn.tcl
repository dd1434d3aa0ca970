source flow/setup.tcl
load_stage scan
set block [ord::get_db_block]

# cell and SRAM supplies
# global_connect skips instances marked do-not-touch, so the marks are lifted while it runs
set untouchable {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend untouchable $inst
    }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
foreach inst $untouchable {
    $inst setDoNotTouch 1
}

set power_pads {}
set ground_pads {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        sg13g2_IOPadVdd { lappend power_pads [$inst getName] }
        sg13g2_IOPadVss { lappend ground_pads [$inst getName] }
    }
}

# core grid
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads -power_pads $power_pads -ground_pads $ground_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset $top1_offset \
    -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top2_width -pitch $top2_pitch -offset $top2_offset \
    -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
define_pdn_grid -name sram_grid -macro -cells $sram_masters -grid_over_pg_pins -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

file mkdir $report_dir
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $report_dir/pdn_$net.rpt
}

save_stage pdn
