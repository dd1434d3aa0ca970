set_units -time ns -capacitance pF

# scan clocks, each from its own pad
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hin_clk -period 40.0 [get_ports hin_clk]
create_clock -name adc_clk -period 40.0 [get_ports adc_clk]
create_clock -name tck -period 40.0 [get_ports tck]

# forwarded host output clock, which also carries the scan outputs of the core chains
create_generated_clock -name hout_clk -source [get_ports clk] -combinational [get_ports hout_clk]
set_propagated_clock [get_clocks hout_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test mode
# test_mode is held high for the whole scan test, and hin_data[8], the scan enable in test mode, stays free so that shift and capture are both timed
set_case_analysis 1 [get_ports test_mode]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]
set_max_fanout 8 [current_design]

# host link and scan inputs of the core chains
set_input_delay -clock hin_clk -max 10.0 [get_ports {hin_valid hin_data[*]}]
set_input_delay -clock hin_clk -min 0.0 [get_ports {hin_valid hin_data[*]}]
set_input_delay -clock clk -max 10.0 -add_delay [get_ports {hin_data[0] hin_data[1] hin_data[2] hin_data[3] hin_data[4] hin_data[5]}]
set_input_delay -clock clk -min 0.0 -add_delay [get_ports {hin_data[0] hin_data[1] hin_data[2] hin_data[3] hin_data[4] hin_data[5]}]

# host link output and scan outputs of the core chains
set_output_delay -clock hout_clk -max 10.0 [get_ports {hout_valid hout_data[*]}]
set_output_delay -clock hout_clk -min 0.0 [get_ports {hout_valid hout_data[*]}]

# ADC port and scan input of the ADC chain
set_input_delay -clock adc_clk -max 10.0 [get_ports {adc_sum[*] adc_ratio[*]}]
set_input_delay -clock adc_clk -min 0.0 [get_ports {adc_sum[*] adc_ratio[*]}]

# transmitter port, plain outputs in this mode
set_output_delay -clock clk -max 10.0 [get_ports {tx_clk tx_data[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {tx_clk tx_data[*]}]

# scan enable on hin_data[8], common to the chains of all three functional domains
foreach clock {clk adc_clk} {
    set_input_delay -clock $clock -max 10.0 -add_delay [get_ports {hin_data[8]}]
    set_input_delay -clock $clock -min 0.0 -add_delay [get_ports {hin_data[8]}]
}

# test access port
set_input_delay -clock tck -max 10.0 [get_ports {tms tdi trst_n}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi trst_n}]
set_output_delay -clock tck -max 10.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# chip reset
set_input_delay -clock clk -max 10.0 [get_ports rst_n]
set_input_delay -clock clk -min 0.0 [get_ports rst_n]

source constraints/crossings.tcl
