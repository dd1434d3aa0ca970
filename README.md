# Asclepias-ROCS

Asclepias-ROCS is the roll-call scheduler and reply processor of a Mode S monopulse
interrogator. It takes target updates, beam positions and configuration from the radar data
processor over a 16-bit host link, predicts every target of a 1,024-entry target file for each
dwell, packs the targets in the beam into listening periods whose reply windows do not
overlap, drives the transmitter with the uplink waveform, and decodes 56-bit and 112-bit
replies from 20 Msps sum and monopulse-ratio video into reports. It is one flat IHP SG13G2
chip: 92 pads, nine SRAM macros, three reply decoders and a 100 MHz core.

![routed layout](doc/layout_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports, registers,
packets and reports in [doc/interface.rst](doc/interface.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the pads in [doc/pinout.rst](doc/pinout.rst), the pin timing in
[doc/pin_timing.rst](doc/pin_timing.rst) and the integrator's notes in
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Release 1.0

Release 1.0 is commit 00377b6. Run full-5 ([runs/full-5.rst](runs/full-5.rst)) built it with
`make signoff` from a clean clone on 8 threads, to a sealed and filled GDS, through the whole
sign-off command and the project's own checks, followed by `make handoff` and `make pinout`.
The commits after it add the record of that run, the pin timing document and its generator,
and bring the documents up to that run. They change no file that builds the chip, and in the
sign-off configuration only the pending row's reason, which now names run full-5.

The chip is **not signed off**. Sign-off's verdict was SIGNOFF OPEN: 28 groups passed, and
the one open item is a pending row that records a fault of the command:

| Pending row | Figure (run full-5) | Cause |
|---|---|---|
| `rocs_chip:routing:top_layer` | "70 nets above Metal5: adc_clk on TopMetal2 at 105.000 1336.000 um ...", while the same check measures 0.0 um of wire on TopMetal1 and TopMetal2 | `tool:` the check counts the bond-pad port shapes of the 70 signal pads as signal wiring. A chip bonded through the kit's bond pad cell cannot avoid them. The floorplan check stands in ("signal wiring: nothing above Metal5", "port layers: Metal1 to Metal5, or on a bond pad") and passed. |

Every timing check passed in every mode and corner (setup +0.413 ns at the slow corner, hold
+0.095 ns at the fast corner, the host output at its pins against `hout_clk`), and so did
slew, capacitance and fanout, clocks, routing without opens, DRC, LVS, IR drop, power,
crossings, gate simulation, equivalence and the mutants. The hand-off views build from the
final database (`make handoff`), and the pads and pin timing are in
[doc/pinout.rst](doc/pinout.rst) and [doc/pin_timing.rst](doc/pin_timing.rst).

The RTL was frozen at 92dba1e and changed after the freeze twice, each with its reason: the
forwarded host clock, its data delay and the scan enable on `hin_data[8]` (review cases CR-1
to CR-5), and the packer's stage-6 loop (the sign-off slack report of run full-3, review
cases P1 to P14). The RTL is frozen again at 49c5919.

Figures of run full-5 (commit 00377b6); the own scripts ran in the same `make signoff`:

| Target | Specification | Measured (run full-5) |
|---|---|---|
| core clock, slow corner, 5% OCV, 300 ps | setup slack 0 or better | +0.413 ns (sign-off, func and bist) |
| hold, every corner and mode | 0 or better | +0.095 ns (fast corner) |
| host output at the pins against `hout_clk` | 5.0 ns setup, 0 ns hold | slack +1.918 ns setup (slow), +0.357 ns hold (fast) |
| shift mode (25 MHz) | setup and hold met | +3.780 ns setup, +0.095 ns hold |
| insertion delay of clk from its pad | 3.5 ns | 3.190 ns (own script) |
| skew of clk | 0.6 ns | 0.578 ns (own script); port-register skew 0.161 ns (sign-off) |
| clock slew | 150 ps at the typical corner | 75.8 ps |
| slew, capacitance, fanout | Liberty limits | met in every mode and corner |
| static IR drop at 1.25 times power-virus power | 2% per rail | 1.151% VDD, 0.597% VSS (sign-off's 0.921% and 0.478% at its 119.8 mW, times 1.25) |
| static IR drop of the workload at 1.25 times its power | 2% per rail | 0.815% VDD, 0.391% VSS (own analysis, an estimate) |
| screen of a dwell | 1,100 cycles | 1,087 cycles (bench `workload`, worst dwell) |
| utilization | 53% at the start | 53.7% at the start, 58.5% finished |
| cells | about 31,000 planned, 62,000 locked | 62,177 synthesized at three decoders (56,432 without buffers and ties) |
| die | 7,139,000 to 7,140,000 um2, 92 pads | 2,672 um square (7,139,584 um2), core 1,968 um |
| DRC | clean | clean |
| LVS | clean | clean |

## Closed and open

Closed on run full-5: lock, design, bench (nine runs), coverage, mutants, size, structure,
equivalence, the comparison of the final netlist with the RTL, crossings, gate simulation of
the synthesized and final netlists, placement, macros, grid, antenna, power, IR drop, DRC,
LVS, parasitics, corners, every slack check in every mode and corner, clocks, electrical,
sdc, constrained, exceptions, the goals (screen cycles and the die area), and the project's
own checks: the floorplan check, clock insertion delay and skew, the scan flush and capture
through all eight chains and the four-state reset check.

Open, in `signoff/pending`: the top routing layer (the `tool:` row above).

Known weaknesses:
- Three mutants survive because no port shows them: two registers whose reset never matters
  (pad_valid of the host input, seq_read_ready of the predictor) and a decoder's record write
  held off (record_write). That write lands one word past the last record of the reply in
  the decoder's own half of its buffer (word 56 after a short reply, 112 after a long one),
  27 cycles after the last sample and at least 36 cycles before the summary; the assembler
  reads only words 0 to N-1, and word 56 only after a long reply, which rewrites it first. A
  bench run with a monitor on every reply-buffer port saw 128 extra writes and none of them
  read in all nine runs with the mutant in all three decoders. Only report latency, which is
  not specified, can differ.
- A second reply is found during an earlier one only when the earlier one's video lies below
  THRESHOLD, so the bench raises THRESHOLD in steps to keep every decoder busy.
- The workload's IR maps rest on register activity from the RTL bench, propagated by the
  timer, and on the project's own grid analysis, an estimate. On run full-5's database the
  same analysis of the power virus read 9.40 mV on VDD and 3.99 mV on VSS against sign-off's
  11.05 and 5.73 mV (0.85 and 0.70 times), because it counts the SRAMs' simulated accesses
  where sign-off adds an access every cycle ([runs/ir-hotspots.rst](runs/ir-hotspots.rst)).
- The worst VDD drop of run full-5 (13.8 mV at 1.25 times) lies in one row of rails along
  the south edge of the delay line, away from the decoders' own cells (7.7 mV).
- The bench's check of a period close with a candidate in stage 6 reaches the timing that the
  input queue's take-back register needs once; it kills that register's mutant since 2dd9777.
- The gate simulation of the bench runs with no cell delays, so the receiver's sampling edge
  of `hout_clk` rests on sign-off's timing at the pins alone.
- Skew of clk is 0.578 ns against its limit of 0.6 ns, a margin of 22 ps, with 1,778
  balance buffers that lift the ungated leaves to the latest gated decoder branch.
- Sign-off's comparison of the final netlist with the RTL ran with `test_mode` at 0, and 2 of
  its 29,492 compare points (`range_step[23]` and `range_step[24]` of the predictor) rest on
  20,000 random cycles rather than a proof (run full-5).
- The pin timing document takes, for each input, only the endpoints whose worst path starts
  at the pin, so a path from a pin that is not the worst into its register is not shown.

## Use

Required tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest
and numpy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with the flow platform in
`$FLOW_HOME/platforms/ihp-sg13g2`.

Test command (what CI runs, about 15 minutes on 4 threads):

    bash scripts/ci.sh

It runs the model's tests, `signoff run signoff/rocs_chip.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (`make place`), the floorplan check and `signoff run --early` on the
placed database, and ends with a count of passed and failed steps.

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, scan flops, power grid, placement, scan stitching and the scan-enable tree |
| `make gds` | clock tree, routing, the ECO stage, fill, seal ring and `build/rocs_chip/final.gds` |
| `make signoff` | the whole chain to GDS, `signoff run signoff/rocs_chip.toml --record` and the project's own checks; `RUN_NAME=...` names the run on the maps |
| `make handoff` | GDS, LEF abstract, Liberty at three corners, netlists with and without supplies, SPEF at three corners and the SDC of each mode, from the final database, into `build/rocs_chip/handoff/` |
| `make pinout RUN=...` | regenerates [doc/pinout.rst](doc/pinout.rst) from the final database; a port list that disagrees with the pads must fail |
| `make pin_timing RUN=... COMMIT=...` | regenerates [doc/pin_timing.rst](doc/pin_timing.rst), the worst slack of every pin group at each corner and the host output window, from sign-off's timing reports of a whole run; a report that does not parse must fail |
| `make check_floorplan` | floorplan and scan targets on the placed design; the bad case must be refused |
| `make clock_report` | insertion delay and skew of clk from its pad, on parasitics extracted and scaled as sign-off's |
| `make scan_shift` | a pattern through every scan chain of the final netlist; a cut chain must fail |
| `make xcheck` | four-state simulation of the RTL: no control output unknown after reset |
| `make ir_hotspots` | worst drop in the decoder bank, along the clock trunk and in the packer channel, and the grid's share of Metal5 over the bank |
| `make ir_map` | static drop maps from sign-off's pin voltages at 1.25 times power-virus power |
| `make ir_workload` | static drop maps of the sustained workload at 1.25 times its power (own analysis, an estimate) |
| `make ir_power_virus_own` | the same own analysis on the power virus, to compare with sign-off's figure |
| `python3 model/make_cases.py` | regenerates `tests/cases` from the reference model |
| `python3 model/screen_bound.py` | the in-beam bound for the screen goal |

The drop maps of run full-5 are in [doc/](doc/): `ir_power_virus_VDD.png`,
`ir_power_virus_VSS.png` (sign-off's pin voltages at 1.25 times power-virus power) and
`ir_workload_VDD.png`, `ir_workload_VSS.png` (own analysis of the workload, an estimate),
each with its scale in mV, its power and the worst point marked.
