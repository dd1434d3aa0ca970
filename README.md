# Asclepias-ROCS

Asclepias-ROCS is the roll-call scheduler and reply processor of a Mode S monopulse
interrogator. It takes target updates, beam positions and configuration from the radar data
processor over a 16-bit host link, predicts every target of a 1,024-entry target file for each
dwell, packs the targets in the beam into listening periods whose reply windows do not
overlap, drives the transmitter with the uplink waveform, and decodes 56-bit and 112-bit
replies from 20 Msps sum and monopulse-ratio video into reports. It is one flat IHP SG13G2
chip: 92 pads, ten SRAM macros, three reply decoders and a 100 MHz core.

![routed layout](doc/layout_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports, registers,
packets and reports in [doc/interface.rst](doc/interface.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/runs.rst).

## Status

The chip is **not signed off**. `make signoff` has run from a clean checkout to a sealed and
filled GDS and through the whole sign-off command and the project's own checks (run full-3,
[runs/full-3.rst](runs/full-3.rst)). Its verdict is SIGNOFF FAIL, and every miss is listed in
`signoff/pending` with its figure.

After run full-3 the ECO stage was changed to route the clock trunk again from scratch
(050fe93). Run eco-4 tried it on full-3's routed database: sign-off's routing and parasitics
checks then find the trunk whole, and setup stays at -0.284 ns. No whole run has been made
with that change yet.

The RTL is frozen at commit 92dba1e. A later RTL change needs a reason from a report, a
review or a failing test, given in its commit.

Figures of run full-3: the clone started at fa86e22 and, stopped once at the start of the
ECO stage, finished at 1bee3cf. The stages before the ECO had the same inputs at both
commits; the two commits differ in the pending list and the metal fill.

| Target | Specification | Measured (run full-3) |
|---|---|---|
| core clock, slow corner, 5% OCV, 300 ps | setup slack 0 or better | -0.252 ns on 42 packer endpoints (slot to reply_first) |
| hold, every corner and mode | 0 or better | met |
| host and transmitter ports | budgets of the port table | met (hout setup, tx_data hold) |
| shift mode (25 MHz) | setup and hold met | met |
| insertion delay of clk from its pad | 3.5 ns | 2.849 ns (own script) |
| skew of clk | 0.6 ns | 0.504 ns (own script) |
| clock slew | 150 ps at the typical corner | met |
| slew, capacitance, fanout | Liberty limits | 13 slew and 6 capacitance misses at the slow corner |
| static IR drop at 1.25 times power-virus power | 2% per rail | 0.816% VDD, 0.674% VSS (sign-off: 0.652% and 0.539% at its 108.7 mW) |
| static IR drop of the workload at 1.25 times its power | 2% per rail | 1.095% VDD, 0.838% VSS (own analysis, an estimate) |
| screen of a dwell | 1,100 cycles | 1,087 cycles (bench `workload`, worst dwell) |
| utilization | 53% at the start | 55.4% after placement |
| cells | about 31,000 planned, 62,000 locked | 56,927 synthesized at three decoders |
| die | square, 92 pads | 2,672 um, core 1,956 um |
| DRC | clean | one Metal5 minimum-area marker, on the open trunk net |
| LVS | clean | one open: clock_trunk_1_net |

## Closed and open

Closed on run full-3: lock, design, bench (nine runs), coverage, mutants, gatesim (18 of
18), size, structure, equivalence of the final netlist with synthesis, the comparison of the
final netlist with the RTL, crossings, exceptions, constrained, sdc, corners, placement,
macros, grid, antenna, power, IR drop, hold and port timing in every mode, clock slew, the
goal of 1,100 screen cycles, and the project's own checks: the floorplan check, clock insertion
delay and skew, the scan flush through all eight chains and the four-state reset check.

Open, each in `signoff/pending`:
- setup at the slow corner: -0.252 ns on 42 endpoints of the packer;
- the clock trunk net clock_trunk_1_net is open after the ECO stage's incremental routing,
  which the routing, parasitics, LVS and DRC checks all report (one Metal5 minimum-area
  marker on its stub is the only DRC marker);
- slew and capacitance on 13 and 6 pins at the slow corner, and one SRAM input at the
  typical corner;
- the top routing layer, where the command counts the bond pads as signal wiring (a `tool:`
  row; the floorplan check stands in);
- the host output has no forwarded clock (review case S1 in `doc/design_review.rst`): timed
  against the clk pin, as a host with only a copy of clk sees it, hout misses by 2.218 ns.

Known weaknesses:
- Four mutants survive because no port shows them: three registers whose reset never matters
  (pad_valid of the host input, seq_read_ready of the predictor, address_q of the BIST
  engine) and a decoder's record write held off (record_write), whose record is overwritten
  before it is read.
- A second reply is found during an earlier one only when the earlier one's video lies below
  THRESHOLD, so the bench raises THRESHOLD in steps to keep every decoder busy.
- The workload's IR maps rest on register activity from the RTL bench, propagated by the
  timer, and on the project's own grid analysis, which reads a larger drop per milliwatt
  than sign-off's: 1.095% (VDD) at 1.25 times 55.5 mW of workload on run full-3, against
  sign-off's 0.652% at 108.7 mW of power virus. Its figures are estimates.
- The ECO stage's own extraction reads the packer's paths about 0.5 ns better than
  sign-off's, which scales the slow corner's extraction by 1.12.

## Use

Required tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest
and numpy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with the flow platform in
`$FLOW_HOME/platforms/ihp-sg13g2`.

Test command (what CI runs, about 11 minutes on 8 threads):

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
