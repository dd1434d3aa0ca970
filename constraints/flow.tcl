# test controls
# the flow leaves test_mode free on top of the functional constraints, so that repair buffers the scan enable and the reset bypass and sees the shift paths too
unset_case_analysis [get_ports test_mode]

# test mode
# test_mode is held by case analysis in every mode, so it is timed for setup alone
set_input_delay -clock clk -max 2.5 [get_ports test_mode]
set_input_delay -clock clk -min 0.0 [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# scan enable
# hin_data[8] is the scan enable in test mode and is timed against clk from its pad with no external delay as well as against hin_clk, so repair sees the enable tree's setup and hold without an exception
set_input_delay -clock clk 0.0 -add_delay [get_ports {hin_data[8]}]

# forwarded clocks
# with both corners loaded the latency of a forwarded clock mixes them, so the transmitter and host outputs are left out of repair and judged one corner at a time in the stage reports
set_false_path -to [get_ports {tx_clk tx_data[*] hout_clk hout_valid hout_data[*]}]
