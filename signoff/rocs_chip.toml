include = "signoff/rocs_chip.limits.toml"
design = "design.json"
# the comparison with the RTL proves every point from its first reading since 3840e72, yet in
# run full-8, with a trial's checks beside it, that took 36 minutes of the run
patience = 6

[files]
synth = "build/rocs_chip/synth.v"
odb = "build/rocs_chip/final.odb"
gds = "build/rocs_chip/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# the platform copy of the 1024x64 Liberty states max_capacitance in the wrong unit, so
# every macro view is taken from the kit
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# an access every cycle of each port clock, from the typical Liberty write energy,
# because no traffic at the ports reaches every macro each cycle
[power.macro_mw]
RM_IHPSG13_1P_1024x64_c2_bm_bist = 11.09
RM_IHPSG13_1P_512x32_c2_bm_bist = 4.23
RM_IHPSG13_1P_256x32_c2_bm_bist = 3.34
RM_IHPSG13_2P_256x32_c2_bm_bist = 3.27
RM_IHPSG13_2P_512x32_c2_bm_bist = 7.83

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# writes to every unmapped and read-only address, which must leave each register as written
[[extra_bench]]
top = "rocs_registers_tb"
files = ["tests/rocs_registers_tb.sv"]
plusargs = ["+test=registers"]

# scan enable opening every clock gate, and the uplink address held from its arrival to its transmission
[[extra_bench]]
top = "rocs_gating_tb"
files = ["tests/rocs_gating_tb.sv", "tb/rocs_tb_uplink_receiver.sv"]
plusargs = ["+test=gating"]

# reply windows that begin before their slot, and a reply found in the period after its arrival
[[extra_bench]]
top = "rocs_windows_tb"
files = ["tests/rocs_windows_tb.sv", "tb/rocs_tb_uplink_receiver.sv"]
plusargs = ["+test=windows"]

# tx_clk pulses at the port when rst_n falls at each phase of tx_clk and when a BIST run starts
[[extra_bench]]
top = "rocs_tx_clock_tb"
files = ["tests/rocs_tx_clock_tb.sv", "tb/rocs_tb_jtag.sv"]
plusargs = ["+test=tx_clock"]

# a reply bit whose |A - B| is 0.5 under half the sum of the last preamble pulse
[[extra_bench]]
top = "rocs_confidence_tb"
files = ["tests/rocs_confidence_tb.sv"]
plusargs = ["+test=confidence"]

# the first interrogation of a plan against the capture of its slot sample, with the enabling WRITE
# and the completion of a plan stepped one core cycle at a time across a boundary, with adc_clk at
# one fifth of clk and 200 ppm slower
[[extra_bench]]
top = "rocs_plan_start_tb"
files = ["tests/rocs_plan_start_tb.sv", "tb/rocs_tb_uplink_receiver.sv"]
plusargs = ["+test=plan_start", "+test=plan_start +adc_ppm=-200"]

# scan flops, the scan-enable net and the chain links are added by the flow
[[inserted]]
hold = { test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops replace the flops before the power grid and are stitched after global placement; their enable is test_mode and hin_data[8] through one gate, and test_mode also selects the chains onto tx_data[1:0]"

# the board's 5 pF lies beyond the output pads' stated slew limit but inside their tables
[[timing.macro_pin]]
name = ["u_pad_hout_*/u_cell/pad", "u_pad_tx_*/u_cell/pad", "u_pad_tdo/u_cell/pad"]
reason = "5 pF of board load on each output pad, inside the 16 mA pad's delay tables (up to 30 pF) but above its 1.2 ns max_transition"

# test modes come first: every reset synchronizer passes rst_n straight through, and the
# chain ends leave through the test multiplexers on tx_data[1:0]
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "trst_n", "u_core.u_hostif.u_parser.reader_ready_reg", "u_core.u_mbist.bist_hold_reg"]
reason = "in test mode rst_n and trst_n reach every domain directly and are held static while shifting, and the BIST hold and the core ready flag no longer reach the resets"

# in shift mode hin_data[8] is the scan enable, which also reaches the two flops of the tck reset synchronizer that scan replacement gave a scan input but no chain
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["hin_data[8]"]
to = ["u_core.u_tck_reset_sync.*"]
reason = "the tester holds the scan enable steady while any clock runs and changes it only between shift and capture, and the tck reset synchronizer's flops hold their own value through their scan inputs"

# the stitcher picks the last flop of each chain by placement, so the entry names the port
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["u_core.*"]
to = ["tx_data"]
reason = "the last flops of the adc_clk and hin_clk chains drive tx_data[0] and tx_data[1] through the test multiplexers, and the tester reads them at the pads a shift period later"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_hostif.u_input.drop_count_gray[*]_reg", "u_core.u_hostif.u_input.write_pointer_gray[*]_reg", "u_core.u_hostif.u_parser.read_pointer_gray[*]_reg", "u_core.u_mbist.abort_acknowledge_reg", "u_core.u_mbist.done_reg", "u_core.u_mbist.fail[*]_reg", "u_core.u_mbist.pass_reg", "u_core.u_mbist.running_reg", "u_core.u_mbist.start_acknowledge_reg", "u_core.u_sfe.write_pointer_gray[*]_reg", "u_core.u_tap.bist_abort_toggle_reg", "u_core.u_tap.bist_start_toggle_reg"]
reason = "Gray pointers and the drop count change one bit at a time; BIST start and abort are toggles with acknowledge; the BIST status bits change together at a start and at the end of a run, and the TAP shows done only when two successive tck samples of the whole status agree, so a capture that shows done holds that run's pass and fail flags"

# in shift mode the scan enable selects each synchronizer stage's scan input, between the stages
[[crossing]]
scheme = "synchroniser"
modes = ["shift"]
from = ["u_core.u_hostif.u_input.drop_count_gray[*]_reg", "u_core.u_hostif.u_input.write_pointer_gray[*]_reg", "u_core.u_hostif.u_parser.read_pointer_gray[*]_reg", "u_core.u_mbist.abort_acknowledge_reg", "u_core.u_mbist.done_reg", "u_core.u_mbist.fail[*]_reg", "u_core.u_mbist.pass_reg", "u_core.u_mbist.running_reg", "u_core.u_mbist.start_acknowledge_reg", "u_core.u_sfe.write_pointer_gray[*]_reg", "u_core.u_tap.bist_abort_toggle_reg", "u_core.u_tap.bist_start_toggle_reg"]
gated_by = ["hin_data[8]"]
reason = "hin_data[8] is the scan enable in test mode and picks the scan input of every stage; it is steady while the clocks run, and outside test mode the gate holds the enable low"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_hostif.u_input.entries[*]_reg"]
reason = "input FIFO words are read only behind the synchronized Gray write pointer, which advances after the word is written"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_n", "trst_n", "u_core.u_hostif.u_parser.reader_ready_reg", "u_core.u_mbist.bist_hold_reg"]
gated_by = ["u_core.u_tx_reset_delay.history[*]_reg", "u_core.u_tx_reset_delay.u_history_sync.*_reg"]
reason = "rst_n and the BIST hold enter the functional reset synchronizers, trst_n the test reset synchronizers; the core side's ready flag holds the host input side until the core domain is out of reset; in the transmitter reset delay the request history, taken through its own synchronizer, holds the second stage released for 16 cycles after the request, which delays the reset's assertion and leaves its release to the two stages"
