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

Release 1.1 is commit b40fcd0, on the branch `release-1.1`, which is 4cb1cf2 with one
change in the ECO stage. Run full-9 ([runs/full-9.rst](runs/full-9.rst)) built it with
`make signoff` from a clean clone into an empty build folder on 8 threads, through the whole
sign-off command with `--record` and the project's own checks, followed by `make handoff`,
`make pinout` and `make pin_timing`. Verdict: SIGNOFF PASS (29 checks passed, the rest not applicable), and every own check of
`make signoff` passed. The branch is merged into main at
5e53243. To build release 1.1, check out b40fcd0 (`git checkout release-1.1`).

Run full-8 ([runs/full-8.rst](runs/full-8.rst)) built 4cb1cf2 the same way, passed 30
sign-off checks and was stopped during DRC, with no
verdict. Its own clock report failed skew (0.711 ns against 0.6 ns), because a few upper
branches of the tree drive long routed wires with one `sg13g2_buf_8`, and the tree stage
balances on a global-route estimate that reads those wires short. The ECO stage now swaps
such a buffer for `sg13g2_buf_16` when its extracted slew exceeds 0.16 ns, in its first
round (25 buffers in full-9, skew 0.440 ns after that round's rerouting). Run full-7, of
4cb1cf2 too, was stopped by a machine shutdown during DRC ([runs/full-7.rst](runs/full-7.rst)).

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
  full-9 it proved every point from its first reading and passed 1,288 s into the run.
- Lockstep. The packer's comparison with its version before 49c5919 is committed
  (`make lockstep`, in CI) with eleven planted faults that it must show at the ports. The
  lockstep that the design review cited before was never committed, and its working copy
  counted differences without failing. The committed one passed 3,800 seeds of 200,000
  cycles.
- ECO. A setup or hold miss on the extracted wiring starts a further repair round, up to
  three, after run full-6 ended its ECO at -0.424 ns with a fanout buffer on a detoured net
  ([runs/full-6.rst](runs/full-6.rst)). The first round swaps slow upper clock buffers
  (above).

The RTL was frozen at 92dba1e and changed after the freeze three times up to release 1.1,
each with its reason: the forwarded host clock, its data delay and the scan enable on
`hin_data[8]` (review cases CR-1 to CR-5), the packer's stage-6 loop (the sign-off slack
report of run full-3, review cases P1 to P14), and the predictor's range sign (the comparison
report of a whole run, [runs/rtl-comparison.rst](runs/rtl-comparison.rst)). Release 1.1's
RTL is that of 3840e72. Commits ff4bc85 and a3698eb change it for release 1.2 (clock gating,
below), with sign-off's power report of release 1.0 as the reason: flip-flops and the clock
network took 56.0 of its 119.8 mW at the power virus.

Earlier releases stay buildable from their commits: `git checkout b40fcd0 && make signoff`
rebuilds release 1.1 as run full-9 did, and `git checkout 00377b6 && make signoff` rebuilds
release 1.0 as run full-5 did. Release 1.0's configuration includes the limits locked at the
time, so sign-off's lock check on that checkout fails against today's lock, and its routing
check fails on the row that its own `signoff/pending` lists. Release 1.0 was not rebuilt for
this release.

Figures of run full-9 (commit b40fcd0):

| Target | Specification | Measured (run full-9) |
|---|---|---|
| core clock, slow corner, 5% OCV, 300 ps | setup slack 0 or better | met, 63 of 63 slack items (sign-off); +0.188 ns |
| hold, every corner and mode | 0 or better | met (sign-off); +0.099 ns |
| host output at the pins against `hout_clk` | 5.0 ns setup, 0 ns hold | valid 6.92 ns before the edge (slow), held 0.35 ns after it (fast) |
| insertion delay of clk from its pad | 3.5 ns | 2.978 ns (own script) |
| skew of clk | 0.6 ns | 0.440 ns (own script) |
| clock slew, slew, capacitance, fanout | 150 ps typical; Liberty limits | met in every mode and corner (sign-off clocks 42 of 42, electrical 28 of 28) |
| static IR drop at 1.25 times power-virus power | 2% per rail | 0.878% VDD, 0.601% VSS (sign-off's 0.70% and 0.48% at 119.3 mW, times 1.25) |
| static IR drop of the workload at 1.25 times | estimate, reported | 0.620% VDD, 0.360% VSS at 58.9 mW (own analysis) |
| screen of a dwell | 1,100 cycles | 1,087 cycles (bench `workload`, worst dwell) |
| utilization | 53% at the start | 53.7% at the start, 56.3% finished |
| die | 7,139,000 to 7,140,000 um2, 92 pads | 2,672 um square (7,139,584 um2), core 1,968 um |
| DRC | clean | clean (sign-off drc 3 of 3; 0 router markers) |
| LVS | clean | clean (25 of 25) |

## Release 1.2, in progress

Release 1.2 recovers clock power, and its work is on main from ff4bc85 on. It is not signed
off, and no whole run has built it. Its release run starts from a commit after release 1.1.

- RTL (ff4bc85, a3698eb). Every register group of eight bits or more with a load enable is
  clocked through `rocs_clock_gate`, one gate per group and at most one per register, with
  the hold multiplexers gone: 214 gates and 8,417 of 9,180 flip-flops gated, synthesis area
  780,324 um2 against 913,902 um2. Every gate is open while its domain is in reset, and its
  test enable is the scan enable (review cases PR-1 and PR-2). The specification's section
  Clock gating lists the groups, the registers that stay free-running and why, and what
  capture tests. Since a3698eb the sequencer's window match is gated too, and the four-state
  check reads the gate wrapper as a black box when it elaborates that module. Bench (15 of
  15 runs), coverage, mutants, lockstep and the four-state check pass in CI at 0172345.
- Tree (6869f2d, 3a13e67). Each gate is copied once for each group of at most eight of its
  registers, and every copy drives one sized leaf buffer. Free-running registers in a gated
  clock sit below an open gate and a leaf buffer at the same depth, so gated and free-running
  registers meet the same cells. A scan-enable leaf that the copies' test enables crowd past
  the fanout limit gets a twin.
- ECO (5aeb3f1). The first round's swap of slow upper clock buffers counts clock gates and
  sized leaf buffers as branches.
- `make gate_hold` reports the worst fast-corner hold into the registers below each gate of
  clk in func, shift and bist against 0.05 ns, and fails below it.
- Trial gating-3 ([runs/gating-3.rst](runs/gating-3.rst)): routed on 4 threads at a3698eb, with all 214 gates: skew 0.520 ns and insertion delay
  3.149 ns by the project's clock report on the routed database before the ECO, against
  0.715 ns and 3.406 ns on gating-2. Its ECO was stopped in the first round, so no power,
  slack or gate simulation figure of it exists.

Open before a release run of 1.2: the ECO and whole sign-off on the gated tree (gate
simulation, scan shift and crossings in shift on a gated final netlist, power, IR, `make
gate_hold`), and the mutant of the uplink address gate's enable that no bench run reaches.

## Closed and open

Closed on run full-9 (release 1.1, b40fcd0), by sign-off with SIGNOFF PASS: lock, design,
size, structure, bench (nine runs), placement, antenna, coverage, crossings, equivalence,
grid, parasitics, electrical, every slack check in every mode and corner, corners,
exceptions, clocks, constrained, sdc, power, routing, the comparison of the final netlist
with the RTL, IR drop, macros, gate simulation of the synthesized and final netlists,
mutants, LVS, DRC and goals. The project's own checks passed on the same run: clock report
(skew 0.440 ns, insertion delay 2.978 ns), floorplan, scan shift, four-state check and IR
maps, each with its bad case refused. `signoff/pending` is empty.

Open:
- Release 1.2 (above): the ECO and a whole run of the gated design.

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
- The tree stage balances on a global-route estimate that reads some long upper clock wires
  short; the ECO's swap of their buffers on the extracted wiring makes up for it (run full-8
  read 0.711 ns of skew without it, run full-9 0.440 ns with it).
- Sign-off's comparison of the final netlist with the RTL runs with `test_mode` at 0. It
  proves every point from its first reading, but its time follows the machine's load: 1,038
  s into run full-7, 2,187 s into run full-8 and 1,288 s into run full-9. Patience is 6 on
  main, and 4 in release 1.1.
- The lock check of a whole run from a clone outside this workspace finds no locked copy
  beside it and reads N/A, as in run full-8. Run full-9's clone lay beside the working
  checkout, and its lock check passed.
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

Test command (what CI runs, about 20 minutes with `CI_THREADS=4` on an idle machine, 32 minutes at
0172345 beside other runs):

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

The layout picture is run full-9's. The drop maps of run full-9 are in [doc/](doc/): `ir_power_virus_VDD.png`,
`ir_power_virus_VSS.png` (sign-off's pin voltages at 1.25 times power-virus power) and
`ir_workload_VDD.png`, `ir_workload_VSS.png` (own analysis of the workload, an estimate),
each with its scale in mV, its power and the worst point marked.
