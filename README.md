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

## Main since release 1.2

Main's layout is run full-17's ([runs/full-17.rst](runs/full-17.rst)): `make signoff` from a
clean clone of main into an empty build folder on 8 threads, whose every stage ran on the files
of e26976f (the clone started at 1f1329a and was brought to e26976f, which changes only the
ECO stage's script, before that stage began), signed off with SIGNOFF PASS and every own
check passing. Two RTL changes separate main from release 1.2, so the layout of release 1.2
no longer matches it.

Commit 4180f56 mends five faults of release 1.2's RTL:

- The uplink's AP field now folds the uplink address sequence of ICAO Annex 10, Volume IV,
  3.1.2.3.3.2 (the upper 24 bits of the address times the generator) where release 1.2 folded
  the plain address, which is the downlink rule.
- A bit's confidence flag compares 2|A - B| with the sum of the last preamble pulse, where
  release 1.2 compared |A - B| with the truncated half.
- A reply window that starts before its slot (MARGIN above the range plus REPLY_DELAY) keeps
  its sign in the packer, the plan entry and the sequencer's window table, so it no longer
  meets nothing.
- `tx_clk` stops after a whole high phase of two core cycles when the core domain enters
  reset or a BIST run starts.
- The TAP shows BIST done only when two successive `tck` samples of the whole status agree,
  so a poll never reads done without that run's pass and fail flags.

Each mend has a test that failed on release 1.2's RTL: the gating bench's uplink check and
the extra benches `rocs_confidence_tb`, `rocs_windows_tb` and `rocs_tx_clock_tb` (in
sign-off), and `make bist_status` (in CI). CI passed at 4180f56 (8 of 8 steps, 2,416 s).

Run full-13 ([runs/full-13.rst](runs/full-13.rst)) built 4180f56 with `make signoff` from a
clean clone into an empty build folder on 8 threads. Verdict: SIGNOFF PASS (29 checks
passed, the rest not applicable), and `make signoff` ended with exit status 0, every own
check passing and every bad case refused.

After 4180f56, commits 356d818 and 5a30482 change only documents: the interface
specification states when the packer takes a candidate in for its decision and what a period
close does to it, how the latency from a slot sample grows for interrogations in consecutive
slots when `adc_clk` is faster than one fifth of `clk`, that the functional logic is
undefined after a BIST run in test mode, and the rules for BIST_CONTROL start and abort.

Commit 23336c6 mends the sequencer: a plan taken in during the last cycles before a period
boundary reached it opened its first period before its first entry had been read ahead, and
its first interrogation started one `tx_clk` period late, 184 to 220 ns (plan-start bench) after the capture of
the boundary sample instead of 130 to 180 ns. The sequencer now takes no plan in from the
cycle in which the last sample before a boundary reaches it until the boundary sample has
arrived, so such a plan starts at the boundary after (the interface specification, Plans,
periods and uplinks). The plan-start bench (`tests/rocs_plan_start_tb.sv`, an extra bench in
sign-off, and `make plan_start_bench` in CI) steps the WRITE that sets sequencer_enable, and
the completion of a plan, one core cycle at a time across a boundary and checks each first
interrogation against the capture of its slot sample; it fails 8 of 36 steps on the
sequencer before the mend and passes on 23336c6. Commit 45a3af2 adds the bench, 27c55f3 the
README's weaknesses, and CI passed at 45a3af2 (9 of 9 steps, 1,740 s).

Run full-14 ([runs/full-14.rst](runs/full-14.rst)) built 23336c6 with `make gds` from a clean
clone into an empty build folder on 8 threads; the clone was then brought to 27c55f3, which
changes no input of a flow stage, and `make signoff RUN_NAME=full-14` ran on that database.
Verdict: SIGNOFF PASS (29 checks passed, the rest not applicable), and every own check
passed with every bad case refused. No metal ECO of an earlier layout was made for the
sequencer mend, so no ECO script or patch is kept for it.

Commits 1f1329a and e26976f mend the flow's antenna repair and clock balance. A clean-clone
`make signoff` of e9a9172 had failed two own checks: the GDS antenna check (4 gates on two
nets between standard cells, 200.9 on Metal4 and 200.04 on Metal3 against 200) and the clock
report (skew of clk 0.600 ns against the requirements' 0.6 ns). Run full-17 passes both (0
gates over the limit, skew 0.533 ns), with SIGNOFF PASS; CI passed at 1f1329a (10 of 10
steps, 1,849 s). The pin timing (`make pin_timing RUN=full-17 COMMIT=e26976f`), the host
output window of the interface specification, the pinout, the layout picture, the drop maps
(at 1.25 times: 0.556% VDD and 0.728% VSS at the power virus, 0.487% and 0.630% for the
workload's own estimate) and the power and drop figures of the integration notes are run
full-17's.

Antenna rules: sign-off's antenna check runs `check_antennas` on the routed wires, which
reads each SRAM and pad through its LEF abstract and leaves out the ratio that a pin already
carries inside it (an SRAM LEF states it as ANTENNAMAXAREACAR: 70.2 on the one-port SRAMs and
82.4 on the two-port ones, against the kit's cumulative limit of 200 on each metal level), and
reads a standard cell without its own Metal1. The kit's own antenna deck counts a gate as
protected once any diffusion joins its net, through whatever metal. So the GDS antenna check
(`make antenna_gds`, in `make signoff`) judges the whole GDS, the SRAMs' and pads' insides
included: the kit's deck, changed at run time so that a diode or driver protects a gate only
from the level whose metal joins it, at the kit's limits. Its test layouts (`make
antenna_gds_cases`, in CI) must pass with a diode on Metal1 and fail at Metal4 both without a
diode and with one joined only through Metal5, which the kit's own deck passes. It stands in
for sign-off on this item, in a `tool:` row of `signoff/pending`.

- The flow repairs antennas to a lower limit than the kit's. While it checks and repairs them
  (the repair at global route, the router's rounds after detailed routing, and each ECO
  round's rounds after its routing, which also checks the round's rerouted trunk nets),
  every level's cumulative limit is lowered by the largest ANTENNAMAXAREACAR of the SRAMs in
  use and an allowance of 10 for the cells' own Metal1, from 200 to 107.6, and the kit's
  limits are put back before a stage is saved (`set_repair_antenna_limits` in `flow/setup.tcl`). `repair_antennas -ratio_margin`
  is not used: it scales only the partial-ratio rules, which the kit does not set on the
  metal levels. On run full-17 the repair at global route put in 995 diodes and 399 jumpers,
  the router's rounds after detailed routing 90 diodes and the ECO's three rounds 194, and
  every routing stage ended with no net over 107.6.
- An antenna diode also stands beside each SRAM input pin and beside each gate that an SRAM
  output drives, placed once the repair at global route has settled the nets and again in
  each ECO round where a round left a pin or gate without one (`flow/macro_diodes.tcl`;
  `make macro_diodes` checks the final database): 2,606 on main's layout, beside 1,279
  diodes of the repair.
- On main's layout, run full-17, the GDS antenna check finds no gate over the kit's limits
  (0 markers in 31 rule categories).
- The antenna ECO stage for listed SRAM pins (`flow/antenna_eco.tcl` and its list
  `flow/antenna_eco.txt`) is no longer part of the build or CI; it runs in `make gds` at
  e9a9172, main's head before the mend, and made run full-16's layout.

Clock balance: the tree stage balances the clock on a global-route estimate, and the ECO's
first round balances it again on the extracted wiring: the leaf buffer of the latest clk pin
takes the next size while that lowers the latest arrival, and each head whose pins all lie
more than 0.50 ns ahead of the latest gets balance buffers (`flow/eco.tcl`). On run full-17
no leaf size helped, 16 heads took one balance buffer each, and the skew of clk came out at
0.533 ns (own script).

| Figure | Target | Release 1.2 (run full-12) | 23336c6 layout at 27c55f3 (run full-14) | Antenna ECO on run full-15's database (run full-16) | Main (run full-17) |
|---|---|---|---|---|---|
| setup, slow corner, func and bist | at least +0.2 ns | +0.418 ns | +0.715 ns | +0.462 ns | +0.330 ns |
| hold, every mode and corner | at least +0.05 ns | +0.075 ns | +0.096 ns | +0.100 ns | +0.100 ns |
| hold below the clock gates (own script) | at least +0.05 ns | +0.075 ns (clk), +0.113 ns (hin_clk) | +0.101 ns (clk), +0.107 ns (hin_clk) | +0.100 ns (clk), +0.109 ns (hin_clk) | +0.100 ns (clk), +0.110 ns (hin_clk) |
| power at the power virus | at most 102 mW | 83.734 mW | 84.344 mW | 84.384 mW | 84.440 mW |
| static IR at the power virus, VDD and VSS (sign-off) | 1.151% per rail at 1.25 times | 0.512%, 0.444% | 0.44%, 0.57% (0.554%, 0.713% at 1.25 times) | 0.449%, 0.571% (0.561%, 0.714% at 1.25 times) | 0.445%, 0.582% (0.556%, 0.728% at 1.25 times) |
| skew of clk (own script) | no worse than 0.578 ns | 0.467 ns | 0.547 ns | 0.592 ns (miss, 0.014 ns over) | 0.533 ns |
| insertion delay of clk (own script) | no worse than 3.190 ns | 2.996 ns | 3.005 ns | 3.044 ns | 3.028 ns |
| synthesis cells (sign-off) | | 46,351 | 46,493 | 46,493 | 46,493 |
| mutants caught, all and control (locked bench alone) | 85% and 70% | 86.7%, 90.0% | 86.7%, 85.0% | 86.7%, 85.0% | 86.7%, 85.0% |
| gates over the kit's antenna limit (GDS antenna check) | none | not run | 2, on SRAM pins (236 and 220 on Metal4) | 0 | 0 |
| antenna diodes: beside the SRAMs, of the repair | | none beside the SRAMs | none beside the SRAMs | 2,597 and the antenna ECO's one, 307 | 2,606, 1,279 |

Run full-13 (4180f56) read setup +0.784 ns, hold +0.083 ns, 83.578 mW, skew 0.437 ns and
insertion delay 2.844 ns ([runs/full-13.rst](runs/full-13.rst)).

## Release 1.2

Release 1.2 is commit c8dd725. It recovers clock power: the registers with a load enable
are clocked through gates, and the tree is built through the gates with leaf buffers sized
to their loads. Run full-12 ([runs/full-12.rst](runs/full-12.rst)) built it with `make
signoff` from a clean clone beside the working checkout, into an empty build folder on 8
threads, through the whole sign-off command with `--record` and the project's own checks,
followed by `make handoff`, `make pinout` and `make pin_timing`. Verdict: SIGNOFF PASS
(29 checks passed, the rest not applicable), and every own check of `make signoff`
passed. To build release 1.2, check out c8dd725 and run `make signoff`. The figures of this
section are run full-12's.

Run full-11 ([runs/full-11.rst](runs/full-11.rst)) built the same design from 70b50e3, before
the gating bench joined sign-off, with SIGNOFF PASS and every figure equal to full-12's; its
build folder was lost with a machine replacement before its picture and maps were taken.
Run full-10 ([runs/full-10.rst](runs/full-10.rst)) built 09b5ce2, the same design without
the ECO's sizing of the transmitter registers, and ended SIGNOFF FAIL on one item: the output
setup of `tx_data[3]` at the slow corner, -0.025 ns, through 222 fF of routed wire on a
drive-1 register. The flow's view leaves the forwarded-clock outputs out of repair, so the
ECO's first round now gives the four transmitter data registers `sg13g2_sdfrbpq_2`
(+0.70 ns in runs full-11 and full-12).

Changes since release 1.1:

- RTL (ff4bc85, a3698eb). Every register group of eight bits or more with a load enable is
  clocked through `rocs_clock_gate` (`sg13g2_slgcp_1`), one gate per group and at most one
  per register, with the hold multiplexers gone: 214 gates and 8,417 of 9,180 flip-flops
  gated. Every gate is open while its domain is in reset, and its test enable is the scan
  enable (review cases PR-1 and PR-2). The gates are in the RTL rather than left to
  synthesis, because the power report of release 1.0 put 56.0 of 119.8 mW in flip-flops and
  the clock network, and because each gate's reset and test enable must be stated where the
  equivalence and four-state checks see them. The specification's section Clock gating
  lists the groups, the registers that stay free-running and why, and what capture tests.
- Tree (6869f2d, 3a13e67). Each gate is copied once for each group of at most eight of its
  registers beside them, and every copy drives one leaf buffer sized to its load.
  Free-running registers in a gated clock sit below an open gate and a leaf buffer at the
  same depth, so every register meets the same cells, and balance buffers trim what is left
  (PR-3, PR-4).
- ECO (5aeb3f1, 70b50e3). The first round's swap of slow upper clock buffers counts clock
  gates and sized leaf buffers as branches, and it sizes the transmitter data registers. The
  setup margin of its repair is 0.25 ns, for release 1.2's +0.2 ns.
- Own checks. `make signoff` also runs `make clock_levels` (the tree by level) and `make
  gate_hold` (the worst fast-corner hold below each gate of clk in func, shift and bist,
  against 0.05 ns, with a bad limit that must fail; the 35 gates of hin_clk were reported
  on run full-12's database afterwards, [runs/gate-hold.rst](runs/gate-hold.rst), and the
  target covers both clocks after c8dd725). The gating bench (`make gating_bench`,
  in CI and in sign-off as an extra bench) checks that the scan enable opens every gate and
  that the uplink carries the address that arrived with its target; it catches the two
  mutants that run full-10 left there.

Release 1.2 against release 1.1 (sign-off's figures; release 1.1's are run full-9's, and its
tree and units are from its rebuild, [runs/rebuild-1.1.rst](runs/rebuild-1.1.rst), whose power
equals full-9's):

| Figure | Target | Release 1.1 | Release 1.2 (run full-12) |
|---|---|---|---|
| power at the power virus | at most 102 mW | 119.342 mW | 83.734 mW |
| sequential plus clock network | at most 38 mW | 31.23 + 24.34 = 55.57 mW | 5.14 + 15.46 = 20.60 mW |
| combinational, pads, memories | | 1.42, 9.71, 52.64 mW | 0.78, 9.71, 52.64 mW |
| setup, slow corner, func and bist | at least +0.2 ns | +0.188 ns | +0.418 ns |
| hold, every mode and corner | at least +0.05 ns | +0.099 ns | +0.075 ns |
| hold below the clock gates (own script) | at least +0.05 ns | - | +0.075 ns (clk), +0.113 ns (hin_clk) |
| skew of clk (own script) | no worse than 0.578 ns | 0.440 ns | 0.467 ns |
| insertion delay of clk (own script) | no worse than 3.190 ns | 2.978 ns | 2.996 ns |
| static IR at 1.25 times the power virus | at most 1.151% per rail | 0.878% VDD, 0.601% VSS | 0.640% VDD, 0.555% VSS |
| static IR of the workload at 1.25 times (own estimate) | reported | 0.620% VDD, 0.360% VSS at 58.9 mW | 0.486% VDD, 0.469% VSS at 43.8 mW |
| utilization, start and finished | reported, no padding | 53.7%, 56.3% | 50.8%, 56.8% |
| synthesis cells | | 62,114 | 46,351 |
| wire | | 3.81 m | 3.51 m |
| clock tree cells (own script) | | 3,172: 5 gates, 1,359 balance buffers | 5,989: 2,393 gate cells, 771 balance buffers |

The targets of skew and insertion delay are the figures that release 1.1's requirements
quote from run full-5. Against run full-9's own figures, release 1.2's skew is
0.027 ns wider and its insertion delay 0.018 ns longer.

Power by unit, from sign-off's instance table (`scripts/power_units.py`; the memories'
configured accesses, 52.6 mW, are outside it):

| Unit | Release 1.1 (mW) | Release 1.2 (mW) |
|---|---|---|
| clock tree at the top level | 24.31 | 11.45 |
| `u_packer` | 13.10 | 3.45 |
| pads | 9.71 | 9.72 |
| `u_hostif` | 8.40 | 2.47 |
| `gen_decoder[*].u_decoder` (three) | 6.94 | 2.21 |
| `u_sequencer` | 2.81 | 0.64 |
| `u_delay_line` | 0.81 | 0.80 |
| `u_sfe` | 0.63 | 0.33 |
| `u_predictor` | 0.30 | 0.20 |
| `u_mbist` | 0.05 | 0.21 |
| other units and top-level cells | 0.52 | 0.50 |
| sum of the instance table | 67.58 | 31.97 |

The tree by level is in [runs/full-12.rst](runs/full-12.rst) and, for release 1.1, in
[runs/rebuild-1.1.rst](runs/rebuild-1.1.rst). Release 1.1 hung 8,444 clock pins at levels 8
to 11 behind up to five balance buffers in series (1,359 in all). Release 1.2 hangs 7,149 of
them at level 11 with none and 1,285 with one, and has 771 balance buffers left; the 2,393
gate cells and their 2,394 leaf buffers replace 983 leaf buffers of `sg13g2_buf_8`.

## Release 1.1

Release 1.1 is commit b40fcd0 (merged into main at 5e53243), which is 4cb1cf2 with one change
in the ECO stage. Run full-9 ([runs/full-9.rst](runs/full-9.rst)) built it with `make signoff`
from a clean clone, with SIGNOFF PASS (29 checks passed, the rest not applicable) and every
own check passing. Its changes since release 1.0 were the locked routing bar at TopMetal2
with two goals that hold signal wire to Metal5, the locked testbench, a comparison with the
RTL that proves every point from its first reading
([runs/rtl-comparison.rst](runs/rtl-comparison.rst)), the committed lockstep of the packer
and its planted faults (`make lockstep`), and the ECO's further repair rounds and swap of slow
upper clock buffers. To build release 1.1, check out b40fcd0 (`git checkout b40fcd0`).

Earlier releases stay buildable from their commits: `git checkout b40fcd0 && make signoff`
rebuilds release 1.1 as run full-9 did (run rebuild-1.1 rebuilt it to its final database on
this machine, with the same power and +0.130 ns of setup against +0.188 ns), and `git checkout 00377b6 && make signoff` rebuilds
release 1.0 as run full-5 did. Release 1.0's configuration includes the limits locked at the
time, so sign-off's lock check on that checkout fails against today's lock, and its routing
check fails on the row that its own `signoff/pending` lists. Release 1.0 was not rebuilt for
this release.

Figures of run full-12 (commit c8dd725):

| Target | Specification | Measured (run full-12) |
|---|---|---|
| core clock, slow corner, 5% OCV, 300 ps | setup slack 0 or better; +0.2 ns for release 1.2 | met, 63 of 63 slack items (sign-off); +0.418 ns |
| hold, every corner and mode | 0 or better; +0.05 ns for release 1.2 | met (sign-off); +0.075 ns |
| host output at the pins against `hout_clk` | 5.0 ns setup, 0 ns hold | valid 7.01 ns before the edge (slow), held 0.34 ns after it (fast) |
| transmitter outputs against `tx_clk` | 5.5 ns setup, 0 ns hold | +0.418 ns worst setup (slow), +0.456 ns worst hold (fast) |
| insertion delay of clk from its pad | 3.5 ns | 2.996 ns (own script) |
| skew of clk | 0.6 ns | 0.467 ns (own script) |
| clock slew, slew, capacitance, fanout | 150 ps typical; Liberty limits | met in every mode and corner (sign-off clocks 42 of 42, electrical 28 of 28) |
| power at the power virus | 102 mW for release 1.2 | 83.734 mW (sign-off) |
| static IR drop at 1.25 times power-virus power | 2% per rail; 1.151% for release 1.2 | 0.640% VDD, 0.555% VSS (sign-off's 0.512% and 0.444% at 83.7 mW, times 1.25) |
| static IR drop of the workload at 1.25 times | estimate, reported | 0.486% VDD, 0.469% VSS at 43.8 mW (own analysis) |
| screen of a dwell | 1,100 cycles | 1,087 cycles (bench `workload`, worst dwell) |
| utilization | 53% at the start | 50.8% at the start, 56.8% finished |
| die | 7,139,000 to 7,140,000 um2, 92 pads | 2,672 um square (7,139,584 um2), core 1,968 um |
| DRC | clean | clean (sign-off drc 3 of 3; 0 router markers) |
| LVS | clean | clean (25 of 25) |

## Closed and open

Closed on run full-12 (release 1.2, c8dd725), by sign-off with SIGNOFF PASS: lock, design,
size, structure, bench (nine runs), placement, antenna, coverage, crossings, equivalence,
grid, parasitics, electrical, every slack check in every mode and corner, corners,
exceptions, clocks, constrained, sdc, power, routing, the comparison of the final netlist
with the RTL, IR drop, macros, gate simulation of the synthesized and final netlists,
mutants, LVS, DRC and goals. The project's own checks passed on the same run: clock report
(skew 0.467 ns, insertion delay 2.996 ns), the tree by level, hold below the clock gates
(+0.075 ns), floorplan, scan shift, four-state check and IR maps, each with its bad case
refused. Every target of release 1.2 is met on that run (table above). `signoff/pending` is
empty.

Closed on run full-13 (4180f56) by sign-off with SIGNOFF PASS, the same 29 checks. Closed on
run full-14 (main: the layout of 23336c6, signed off at 27c55f3) by sign-off with SIGNOFF
PASS, the same 29 checks, the plan-start bench among the extra benches, and every own check
passing. Nothing is open for release 1.2, and `signoff/pending` is empty. Run full-14's
skew (0.547 ns) and insertion delay (3.005 ns) meet their targets (release 1.1's requirements
quote 0.578 and 3.190 ns) with less room than run full-13's (0.437 and 2.844 ns): its tree
has 1,212 balance buffers against 601, from the same scripts on a netlist 152 cells larger,
and the cause was not traced.

Closed on run full-15 (43af697) and run full-16 (full-15's database through the antenna ECO
stage) by sign-off with SIGNOFF PASS, the same 29 checks; run full-16 missed the table's skew
target (0.592 ns).

Closed on run full-17 (main, e26976f, one clean-clone `make signoff`) by sign-off with SIGNOFF
PASS, the same 29 checks, and by every own check, with every bad case refused: clock report
(skew 0.533 ns, insertion delay 3.028 ns), the tree by level, hold below the clock
gates, floorplan, scan shift, four-state check, IR maps, the SRAM diodes and the GDS antenna
check (0 gates over the kit's limits) with its test layouts. Every target of the table is met
on that run.

Open: the kit's antenna rule inside and across the SRAMs and pads. Sign-off's antenna check
passes it without seeing it (tried again with signoff 1.6d on run full-15's ECO database,
whose GDS reads 209.4 on Metal4 at the report queue's `B_ADDR[1]`: it passed), so it stands
in `signoff/pending` as a `tool:` row, and the GDS antenna check (`make antenna_gds`) stands
in: on run full-17 it finds no gate over the kit's limits. The row stays open until sign-off
itself sees inside the macros.

Known weaknesses:
- The GDS antenna check takes over half an hour (about 1,890 s on 5 threads for run full-17),
  so it runs in `make signoff` and not in CI; CI runs it on its test layouts only. It reports
  the faulty gate's place, not its net: the net is found by the place and `check_antennas
  -verbose`, whose ratios above Metal2 equal the check's.
- The flow's repair limit of 107.6 is one limit for every net, though only an SRAM input pin
  carries the SRAMs' inside ratio (at most 82.4), so nets between standard cells are repaired
  with far more room than their own Metal1 needs: run full-17 has 1,279 diodes of the repair
  against run full-15's 307 at the kit's limit. The allowance of 10 for a cell's own Metal1
  rests on the two nets that a clean-clone build of e9a9172 left over the limit (1.21 and
  0.61 of the ratio in the GDS); no other cell's Metal1 was measured. The rule with a
  diffusion on the net stays the kit's, since OpenROAD's Tcl interface takes no
  piecewise-linear limit.
- Each routing stage's antenna rounds stop after five rounds: a net still over the repair
  limit then is only counted in the stage's log (`antennas after ... rounds`), and the GDS
  antenna check in `make signoff` judges it. On run full-17 every stage ended with none.
- The SRAM diodes sit up to 162.6 um from their pins (run full-17), because the rows start
  one macro halo (30 um) from an SRAM's edge and the pins crowd at a 0.5 um pitch. `make
  macro_diodes` holds each pin to the flow's reach of 250 um and each gate to 100 um, well
  above those figures: it checks that each net has its diode, not that the route joins it
  low; the repair limit covers a diode joined high.
- The ECO's clock balance is judged on the first round's extracted wiring; the later rounds'
  repairs and routes move the arrivals again, and nothing balances after them (run full-17:
  latest 3.050 ns and earliest 2.524 ns before the first round's balance, 3.028 and 2.495 ns
  on the final wiring).
- Setup slack is +0.330 ns on run full-17, against +0.715 ns on run full-14 and +0.462 ns on
  runs full-15 and full-16 (target +0.2 ns). Its worst path, read in sign-off's report, runs
  from the memory BIST's `access_data_q_reg` to reply buffer 2's SRAM through some forty
  buffers of the tree that carries the BIST data to every SRAM, whose pins all carry a diode
  now; how much of the loss the diodes cause was not measured.
- The pads' inputs get no diode of their own; sign-off's antenna check does not check them,
  and the GDS antenna check found none of them over the limit on run full-17.

- The TAP shows BIST done only when two successive `tck` samples of the status agree. A
  fault that made that compare always true would pass every sign-off bench, since zero-delay
  simulation changes all status bits at one instant, and only `make bist_status` (in CI) with
  its late synchronizer catches it.
- A `rst_n` pulse of 14 or 15 core cycles, shorter than the 16 cycles that the interface
  specification asks for, reaches the transmit clock divider's stop but not its reset, so
  `tx_clk` pauses and then carries on from its phase.
- Three mutants of sign-off's draw survive on the gated design because no port shows them,
  all three a register left out of reset: pad_valid of the host input, and seq_read_ready
  and fetch_sequencer of the predictor. Each is loaded on the first clock after reset, and a
  stray 1 there meets no request: the sequencer's read request and its address state are
  reset and idle in that cycle, so its seq_read_ready is not looked at (this is reasoning on
  the RTL, not a proof). In run full-12 the locked bench and the gating bench together
  caught 28 of 30 mutants of all and 19 of 20 of control, with one proved equivalent; the
  locked bench alone, the figure that binds at a release, scores 86.7% and 90.0%, since the
  two mutants that the gating bench catches (`hin_data[8]` stuck at 0 at the scan-enable
  cell, `address_arrival` inverted in the uplink address gate's enable) pass it. The
  decoder's held-off record write, a survivor of release 1.1, is not among the gated
  design's survivors.
- The sequencer keeps a plan from being taken in from the cycle in which the last sample
  before a boundary reaches it, one sample earlier than the first entry's read needs when
  samples come 5 cycles apart, because they come 4 cycles apart at some boundaries. The
  plan-start bench runs `adc_clk` at one fifth of `clk` and 200 ppm slower, and never puts a
  4-cycle spacing at a stepped boundary, so that case rests on reasoning on the RTL: holding
  the plan only once the last sample has arrived passes every step of the bench. A PERIOD
  write that brings a boundary within 5 cycles of a plan being taken in can still open the
  plan's first period before its first entry is read; the interface specification forbids
  no such write, and no bench makes one.
- Mutant 107 of sign-off's control draw (`generation_q` of the sequencer stuck at 1) survives
  since the plan-start mend: that register discards plan reads that are in flight when a
  boundary comes, and with the mend the only such read is the next entry's, fetched by an
  interrogation whose slot sample reaches the sequencer 4 cycles before a boundary of a
  period that a PERIOD write ended early. A sweep of such PERIOD writes across the start of
  an interrogation at 200 and 500 ppm fast (not committed) never put the boundary there, and
  the mutant passed it. The locked bench alone now catches 17 of 20 of the control draw
  (85%, against 90% before the mend; the bar is 70%).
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
  s into run full-7, 2,187 s into run full-8, 1,288 s into run full-9, 995 s into run
  full-11 and 1,086 s into run full-12. Patience is 6 on main, and 4 in release 1.1.
- The lock check of a whole run from a clone outside this workspace finds no locked copy
  beside it and reads N/A, as in run full-8. The clones of runs full-9, full-11 and full-12
  lay beside the working checkout, and their lock checks passed.
- Detailed routing is not repeatable to the last wire on this machine at a fixed thread
  count: full-8 read -0.191 ns before its ECO where full-6 read -0.087 ns from the same
  inputs, and the ECO's rounds absorbed the difference. Runs full-11 and full-12, on two
  machines, ended equal in every figure that sign-off recorded. Run rebuild-13
  ([runs/rebuild-13.rst](runs/rebuild-13.rst)) matched full-13 through global route and read
  setup +0.800 ns before the ECO where full-13 read +0.787 ns, so a lost database can't be
  recovered by building again: full-13's power share by group and its hot-spot region
  figures are not recorded (run full-14's are, in its record and the integration notes).
- The pin timing document takes, for each input, only the endpoints whose worst path starts
  at the pin, so a path from a pin that is not the worst into its register is not shown.

## Use

Required tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest
and numpy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with the flow platform in
`$FLOW_HOME/platforms/ihp-sg13g2`.

Test command (what CI runs; 1,429 s with `CI_THREADS=4` at 751ed9c, and 1,849 s at 1f1329a
beside a flow run on 8 threads):

    bash scripts/ci.sh

It runs the model's tests, `signoff run signoff/rocs_chip.toml --only lock,design,bench,coverage,mutants`,
the packer's lockstep against its previous version with its planted faults (`make lockstep`),
the gating bench with its two mutants (`make gating_bench`), the BIST status poll with a late
synchronizer (`make bist_status`), the plan-start bench four-state with the sequencer before
its mend (`make plan_start_bench`), the GDS antenna check on its test layouts (`make
antenna_gds_cases`), the flow through placement
(`make place`), the floorplan check and `signoff run --early` on the placed database, and
ends with a count of passed and failed steps; any failed step fails it.

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, scan flops, power grid, placement, scan stitching and the scan-enable tree |
| `make gds` | clock tree, routing with the SRAMs' antenna diodes and the antenna repair to the flow's limits, the ECO stage with its clock balance, fill, seal ring and `build/rocs_chip/final.gds` |
| `make signoff` | the whole chain to GDS, `signoff run signoff/rocs_chip.toml --record` and the project's own checks; `RUN_NAME=...` names the run on the maps |
| `make antenna_gds` | the GDS antenna check of `build/rocs_chip/final.gds`, the SRAMs' and pads' insides included, each diode or driver counted only from the level whose metal joins it; fails on any gate over the kit's limits (over half an hour) |
| `make antenna_gds_cases` | the GDS antenna check on its test layouts: a diode on Metal1 must pass, no diode and a diode joined only through Metal5 must fail at Metal4 |
| `make macro_diodes` | an antenna diode on the net of each SRAM input pin and of each gate that an SRAM output drives, within the flow's reach; `make macro_diodes_bad` (limits of 0.1 um) must fail |
| `make handoff` | GDS, LEF abstract, Liberty at three corners, netlists with and without supplies, SPEF at three corners and the SDC of each mode, from the final database, into `build/rocs_chip/handoff/` |
| `make pinout RUN=...` | regenerates [doc/pinout.rst](doc/pinout.rst) from the final database; a port list that disagrees with the pads must fail |
| `make pin_timing RUN=... COMMIT=...` | regenerates [doc/pin_timing.rst](doc/pin_timing.rst), the worst slack of every pin group at each corner and the host output window, from sign-off's timing reports of a whole run; a report that does not parse must fail |
| `make check_floorplan` | floorplan and scan targets on the placed design; the bad case must be refused |
| `make clock_report` | insertion delay and skew of clk from its pad, on parasitics extracted and scaled as sign-off's |
| `make gate_hold` | the worst fast-corner hold into the registers below each clock gate of clk and of hin_clk, in func, shift and bist, against 0.05 ns; `make gate_hold_bad` must fail |
| `make lockstep` | the packer beside its version before the stage-6 change, on random seeds and with planted faults that must show at the ports |
| `make gating_bench` | the gating bench on the RTL (scan enable opens every gate, the uplink carries the address that arrived with its target), and each mutant in `tests/cases/gating_mutants` must fail it |
| `make plan_start_bench` | the plan-start bench in Icarus on the RTL, and on the sequencer before its plan-start mend (`tests/cases/plan_start_mutants`), which must fail it |
| `make bist_status` | BIST_STATUS polled on every tck edge around the end of a run while the pass bit's synchronizer resolves a cycle late, which must never show done without pass; the TAP patched to capture each synchronizer directly must fail |
| `make clock_levels` | the clk tree's cells by level and kind, with their loads, arrivals and slews, and the balance buffers in each sink's path |
| `make scan_shift` | a pattern through every scan chain of the final netlist; a cut chain must fail |
| `make xcheck` | four-state simulation of the RTL: no control output unknown after reset |
| `make ir_hotspots` | worst drop in the decoder bank, along the clock trunk and in the packer channel, and the grid's share of Metal5 over the bank |
| `make ir_map` | static drop maps from sign-off's pin voltages at 1.25 times power-virus power |
| `make ir_workload` | static drop maps of the sustained workload at 1.25 times its power (own analysis, an estimate) |
| `make ir_power_virus_own` | the same own analysis on the power virus, to compare with sign-off's figure |
| `python3 model/make_cases.py` | regenerates `tests/cases` from the reference model |
| `python3 model/screen_bound.py` | the in-beam bound for the screen goal |

The layout picture is run full-17's. The drop maps of run full-17 are in [doc/](doc/): `ir_power_virus_VDD.png`,
`ir_power_virus_VSS.png` (sign-off's pin voltages at 1.25 times power-virus power) and
`ir_workload_VDD.png`, `ir_workload_VSS.png` (own analysis of the workload, an estimate),
each with its scale in mV, its power and the worst point marked.
