source flow/setup.tcl
load_stage floorplan
set block [ord::get_db_block]

proc core_net_of_port {port} {
    set bterm [$::block findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        set pad [$iterm getInst]
        if {[string match PAD* [[$pad getMaster] getType]]} {
            return [[$pad findITerm p2c] getNet]
        }
    }
    error "port $port has no input pad"
}

# the test access port stays out of the chains
set held {}
foreach inst [$block getInsts] {
    if {[string match u_core/u_tap/* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
scan_replace
foreach inst $held {
    $inst setDoNotTouch 0
}
set held [lsearch -all -inline -glob [lmap inst $held {[$inst getMaster] getName}] sg13g2_dfr*]

# scan enable to every scan flop
# the enable is test_mode and hin_data[8] through one kept gate, whose output nothing reads before scan insertion, so it may come without a net
set enable_gate [$block findInst u_scan_enable/u_cell]
if {$enable_gate eq "NULL"} { error "the scan enable gate u_scan_enable/u_cell is missing" }
set scan_enable [[$enable_gate findITerm X] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_enable]
    [$enable_gate findITerm X] connect $scan_enable
}
set scan_flops 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [string match *gcp* [[$inst getMaster] getName]]} continue
    $enable connect $scan_enable
    incr scan_flops
}

# clock gates take the scan enable on their test enable, so that capture and memory BIST keep the functional enables
set gates 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SCE]
    if {$test_enable eq "NULL" || [$test_enable getNet] ne $scan_enable} {
        error "clock gate [$inst getName] does not take the scan enable on its test enable"
    }
    incr gates
}

file mkdir $report_dir
set report [open $report_dir/scan.txt w]
puts $report "scan flops $scan_flops"
puts $report "flops kept out of scan [llength $held]"
puts $report "clock gates $gates"
close $report

save_stage scan
