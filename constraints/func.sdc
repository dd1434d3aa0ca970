set_units -time ns -capacitance pF

# core clock
create_clock -name clk -period 10.0 [get_ports clk]

# host receive clock
create_clock -name hin_clk -period 10.0 [get_ports hin_clk]

# ADC sample clock
create_clock -name adc_clk -period 50.0 [get_ports adc_clk]

# test clock
create_clock -name tck -period 40.0 [get_ports tck]

# transmitter clock
# clk divided by five and high for two cycles, defined on the buffer after the divider register because a clock on the register output stops the tree builder
create_generated_clock -name tx_clk -source [get_ports clk] -edges {1 5 11} [get_pins u_core/u_tx_clock_buffer/u_cell/X]
create_generated_clock -name tx_clk_out -source [get_pins u_core/u_tx_clock_buffer/u_cell/X] -master_clock tx_clk -combinational [get_ports tx_clk]

# forwarded host output clock
# clk leaves through a buffer on the leaf of the host output registers and its own pad, and the host samples hout with it
create_generated_clock -name hout_clk -source [get_ports clk] -combinational [get_ports hout_clk]

# the forwarded clocks are propagated from the start because their paths through the divider register, the buffers and the pads are real logic
set_propagated_clock [get_clocks {tx_clk tx_clk_out hout_clk}]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# test_mode is tied low on the board outside test, which holds the scan enable low too
set_case_analysis 0 [get_ports test_mode]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]
set_max_fanout 8 [current_design]

# host link input
set_input_delay -clock hin_clk -max 4.5 [get_ports {hin_valid hin_data[*]}]
set_input_delay -clock hin_clk -min 0.0 [get_ports {hin_valid hin_data[*]}]

# host link output, at the pins against the forwarded clock
set_output_delay -clock hout_clk -max 5.0 [get_ports {hout_valid hout_data[*]}]
set_output_delay -clock hout_clk -min 0.0 [get_ports {hout_valid hout_data[*]}]

# ADC port
set_input_delay -clock adc_clk -max 20.0 [get_ports {adc_sum[*] adc_ratio[*]}]
set_input_delay -clock adc_clk -min 0.0 [get_ports {adc_sum[*] adc_ratio[*]}]

# transmitter port
set_output_delay -clock tx_clk_out -max 5.5 [get_ports {tx_data[*]}]
set_output_delay -clock tx_clk_out -min 0.0 [get_ports {tx_data[*]}]

# test access port
set_input_delay -clock tck -max 10.0 [get_ports {tms tdi trst_n}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi trst_n}]
set_output_delay -clock tck -max 10.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# chip reset
set_input_delay -clock clk -max 2.5 [get_ports rst_n]
set_input_delay -clock clk -min 0.0 [get_ports rst_n]

source constraints/crossings.tcl
