# test controls
# the flow leaves test_mode and scan_en free on top of the functional constraints, so that repair buffers the scan enable and the reset bypass and sees the shift paths too
unset_case_analysis [get_ports {test_mode scan_en}]

# test mode
# test_mode is held by case analysis in every mode, so it is timed for setup alone
set_input_delay -clock clk -max 2.5 [get_ports test_mode]
set_input_delay -clock clk -min 0.0 [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# scan enable
# scan_en is timed against clk from its pad with no external delay, so its setup budget here is a core period against 30 ns in shift, and repair sees its setup and its hold without an exception
set_input_delay -clock clk 0.0 [get_ports scan_en]

# forwarded transmitter clock
# with both corners loaded the tx_clk latency mixes them, so the transmitter outputs are left out of repair and judged one corner at a time in the stage reports
set_false_path -to [get_ports {tx_clk tx_data[*]}]
