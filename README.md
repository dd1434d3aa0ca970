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

## Release 1.1

Release 1.1 is commit 4cb1cf2. Run full-8 ([runs/full-8.rst](runs/full-8.rst)) built it
with `make signoff` from a clean clone into an empty build folder on 8 threads, through the
whole sign-off command with `--record` and the project's own checks, followed by `make
handoff`, `make pinout` and `make pin_timing`. The commits after 4cb1cf2 add the records of
the runs, bring the documents up to run full-8 and carry the work of release 1.2, which is
not signed off (see Release 1.2 below). To build release 1.1, check out 4cb1cf2.
An earlier run of the same commit, full-7, was stopped by a machine shutdown during DRC and
left no reports ([runs/full-7.rst](runs/full-7.rst)).

Release 1.1 is not signed off. When these documents were written, sign-off of run full-8
had passed 30 checks, read N/A for lock, rebuilt and frozen, and was still running DRC two
hours after it started, so the run has no verdict here. The project's clock report fails on
the same database: skew is 0.711 ns against the specification's 0.6 ns (insertion delay
3.315 ns against 3.5 ns), where release 1.0 had 0.578 ns. An upper branch of the tree drives
361 fF with one `sg13g2_buf_8` and makes the packer's window registers late
([runs/full-8.rst](runs/full-8.rst)). The fix is in the tree and needs a new whole run.

Changes since release 1.0:

- Limits. The locked routing bar stands at TopMetal2, because the routing check counts a
  net's ports with its wires and the ports of this chip are its bond pads on TopMetal2. Two
  goals hold the check's signal wire on TopMetal1 and TopMetal2 at zero, so sign-off itself
  judges that no signal or clock wire runs above Metal5. The pending row that release 1.0
  carried for this check is gone and `signoff/pending` is empty. The floorplan check keeps
  its own lines on signal wiring and port layers.
- Testbench. `tb/` and the bench's cases (`tests/cases/adc`, `packer`, `power_virus`,
  `replies`, `workload`) are locked as they stood at release 1.0. The model still writes
  those cases byte for byte, which a test in `tests/test_model.py` checks.
- Comparison with the RTL. It now proves every point from its first reading of the RTL,
  with nothing left to random runs ([runs/rtl-comparison.rst](runs/rtl-comparison.rst)).
  The predictor's `range_step` holds one sign bit formed from the operands, because bits 31
  and 32 of the product were two copies of its sign that the proof could not reach through
  the multiplier. Synthesis keeps every register as its own flop under its RTL name, where
  it used to merge 13 registers with twins of the same value. The comparison runs in the
  sign-off command's own process, beside the other checks' work in that process, so it slows
  in a whole run (207 s alone and 895 s beside the simulations, on full-5's database). In run
  full-8 it proved every point from its first reading and ended 2,187 s into the run, with
  no second reading, while a routed trial's sign-off checks ran beside it.
- Lockstep. The packer's comparison with its version before 49c5919 is committed
  (`make lockstep`, in CI) with eleven planted faults that it must show at the ports. The
  lockstep that the design review cited before was never committed, and its working copy
  counted differences without failing. The committed one passed 3,800 seeds of 200,000
  cycles.
- ECO. A setup or hold miss on the extracted wiring now starts a further repair round, up to
  three, after run full-6 ended its ECO at -0.424 ns with a fanout buffer on a detoured net
  ([runs/full-6.rst](runs/full-6.rst)).

The RTL was frozen at 92dba1e and changed after the freeze three times up to release 1.1,
each with its reason: the forwarded host clock, its data delay and the scan enable on
`hin_data[8]` (review cases CR-1 to CR-5), the packer's stage-6 loop (the sign-off slack
report of run full-3, review cases P1 to P14), and the predictor's range sign (the comparison
report of a whole run, [runs/rtl-comparison.rst](runs/rtl-comparison.rst)). Release 1.1's
RTL is that of 3840e72. Commit ff4bc85 changes it for release 1.2 (clock gating, below),
with sign-off's power report of release 1.0 as the reason: flip-flops and the clock network
took 56.0 of its 119.8 mW at the power virus.

Earlier releases stay buildable from their commits: `git checkout 4cb1cf2 && make signoff`
rebuilds release 1.1 as run full-8 did, and `git checkout 00377b6 && make signoff` rebuilds
release 1.0 as run full-5 did. Release 1.0's configuration includes the limits locked at the
time, so sign-off's lock check on that checkout fails against today's lock, and its routing
check fails on the row that its own `signoff/pending` lists. Release 1.0 was not rebuilt for
this release.

Figures of run full-8 (commit 4cb1cf2):

| Target | Specification | Measured (run full-8) |
|---|---|---|
| core clock, slow corner, 5% OCV, 300 ps | setup slack 0 or better | met, 63 of 63 slack items (sign-off); +0.185 ns on the ECO's extraction |
| hold, every corner and mode | 0 or better | met (sign-off); +0.088 ns at the fast corner on the ECO's extraction |
| host output at the pins against `hout_clk` | 5.0 ns setup, 0 ns hold | valid 6.88 ns before the edge (slow), held 0.36 ns after it (fast) |
| insertion delay of clk from its pad | 3.5 ns | 3.315 ns (own script) |
| skew of clk | 0.6 ns | **0.711 ns, missed** (own script) |
| clock slew, slew, capacitance, fanout | 150 ps typical; Liberty limits | met in every mode and corner (sign-off clocks 42 of 42, electrical 28 of 28) |
| static IR drop at 1.25 times power-virus power | 2% per rail | 1.01% VDD, 0.60% VSS (sign-off's 0.81% and 0.48% at 119.3 mW, times 1.25) |
| screen of a dwell | 1,100 cycles | 1,087 cycles (bench `workload`, worst dwell) |
| utilization | 53% at the start | 53.7% at the start |
| die | 7,139,000 to 7,140,000 um2, 92 pads | 2,672 um square (7,139,584 um2), core 1,968 um |
| DRC | clean | 0 router markers; the deck was still running when this was written |
| LVS | clean | clean (25 of 25) |

The workload's IR estimate, the finished utilization and the goals are read at the end of
sign-off and of `make signoff`, which had not ended when this was written. Run full-5's
figures for them (0.815% VDD at 1.25 times the workload, 58.5% finished) are in
[runs/full-5.rst](runs/full-5.rst).

## Release 1.2, in progress

Release 1.2 recovers clock power, and its work is on main from ff4bc85 on. It is not signed
off, and no whole run has built it.

- RTL (ff4bc85). Every register group of eight bits or more with a load enable is clocked
  through `rocs_clock_gate`, one gate per group and at most one per register, with the hold
  multiplexers gone: 199 gates and 8,191 of 9,180 flip-flops gated, synthesis area 786,685
  um2 against 913,902 um2. Every gate is open while its domain is in reset, and its test
  enable is the scan enable (review cases PR-1 and PR-2). The specification's section Clock
  gating lists the groups, the registers that stay free-running and why, and what capture
  tests. Bench (15 of 15 runs), coverage, mutants, lockstep and the four-state check pass in
  CI at 6869f2d.
- Tree (6869f2d). Each gate is copied once for each group of at most eight of its registers,
  and every copy drives one sized leaf buffer. Free-running registers in a gated clock sit
  below an open gate and a leaf buffer at the same depth, so gated and free-running registers
  meet the same cells.
- Trial gating-2 ([runs/gating-2.rst](runs/gating-2.rst)), routed, before any ECO: power
  virus 85.8 mW against release 1.1's 119.3 mW, flip-flops and clock network 22.7 mW against
  52.8 mW, utilization 50.9% at the start against 53.7%, clock slew 109 ps; skew 0.715 ns and
  insertion delay 3.406 ns by the project's clock report, setup -0.169 ns and hold -0.053 ns
  before the ECO.

Open before a release run of 1.2: the scan-enable fanout of the gate copies (884 pins over
the limit in shift on gating-2, none after the tree since 3a13e67, not yet routed), the tree
leaves' spread of 0.77 ns and with it skew (0.715 ns) and
insertion delay (3.406 ns) against release 1.1's 0.578 ns and 3.190 ns, the 2,196 copies that
the word gates take, the ECO and whole sign-off on this tree, and the sequencer's window match,
which stays free-running because the four-state check elaborates it without the gate wrapper.

## Closed and open

Closed on run full-8 (release 1.1, 4cb1cf2), by sign-off: design, size, structure, bench
(nine runs), placement, antenna, coverage, crossings, equivalence, grid, parasitics,
electrical, every slack check in every mode and corner, corners, exceptions, clocks,
constrained, sdc, power, routing, the comparison of the final netlist with the RTL, IR drop,
macros, gate simulation of the synthesized and final netlists, mutants and LVS. The lock
check read N/A in that clone, and `signoff lock` passed in the working checkout.

Open:
- Skew of clk, 0.711 ns against 0.6 ns by the project's clock report on run full-8. This is
  the project's own check, so it has no row in `signoff/pending`, which is empty.
- Sign-off's DRC, the goals and the record of run full-8, and the own checks that follow
  sign-off in `make signoff` (floorplan, scan shift, four-state check, IR maps), had not
  ended when these documents were written.
- Release 1.2 (above): skew, insertion delay, scan-enable twins on a routed tree, the ECO and
  a whole run.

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
- Skew of clk is 0.711 ns against its limit of 0.6 ns (run full-8, own clock report), with
  1,359 balance buffers that lift the ungated leaves to the latest gated decoder branch.
- Sign-off's comparison of the final netlist with the RTL runs with `test_mode` at 0. It
  proves every point from its first reading, but its time follows the machine's load: 1,038
  s into run full-7 and 2,187 s into run full-8, where a routed trial's sign-off checks ran
  beside it. Patience is 6 on main after the release commit, and 4 in release 1.1.
- The lock check of a whole run from a clone outside this workspace finds no locked copy
  beside it and reads N/A, as in run full-8. `signoff lock` in the working checkout passed
  against the same limits and bench (35 of 35 files).
- Detailed routing is not repeatable to the last wire on this machine at a fixed thread
  count: full-8 read -0.191 ns before its ECO where full-6 read -0.087 ns from the same
  inputs, and the ECO's rounds absorbed the difference.
- The pin timing document takes, for each input, only the endpoints whose worst path starts
  at the pin, so a path from a pin that is not the worst into its register is not shown.

## Use

Required tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest
and numpy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with the flow platform in
`$FLOW_HOME/platforms/ihp-sg13g2`.

Test command (what CI runs, about 20 minutes with `CI_THREADS=4` on an idle machine, 39 minutes at
6869f2d beside other runs):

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
| `make clock_levels` | the clk tree's cells by level and kind, with their loads, arrivals and slews, and the balance buffers in each sink's path |
| `make scan_shift` | a pattern through every scan chain of the final netlist; a cut chain must fail |
| `make xcheck` | four-state simulation of the RTL: no control output unknown after reset |
| `make ir_hotspots` | worst drop in the decoder bank, along the clock trunk and in the packer channel, and the grid's share of Metal5 over the bank |
| `make ir_map` | static drop maps from sign-off's pin voltages at 1.25 times power-virus power |
| `make ir_workload` | static drop maps of the sustained workload at 1.25 times its power (own analysis, an estimate) |
| `make ir_power_virus_own` | the same own analysis on the power virus, to compare with sign-off's figure |
| `python3 model/make_cases.py` | regenerates `tests/cases` from the reference model |
| `python3 model/screen_bound.py` | the in-beam bound for the screen goal |

The layout picture is run full-8's. The drop maps of run full-5 are in [doc/](doc/): `ir_power_virus_VDD.png`,
`ir_power_virus_VSS.png` (sign-off's pin voltages at 1.25 times power-virus power) and
`ir_workload_VDD.png`, `ir_workload_VSS.png` (own analysis of the workload, an estimate),
each with its scale in mV, its power and the worst point marked.
