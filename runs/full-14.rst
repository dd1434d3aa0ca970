full-14: the plan-start mend of the sequencer
=============================================

The sequencer of 4180f56 could take a waiting plan in during the last cycles before a period
boundary reached it, before the first entry of the plan had been read ahead, so that the first
interrogation of the plan started one ``tx_clk`` period late (185 to 218 ns after the capture
of the boundary sample instead of 130 to 180 ns). Commit 23336c6 holds the swap from the cycle
in which the last sample before a boundary reaches the sequencer until the boundary sample has
arrived (the interface specification, Plans, periods and uplinks). It is the only RTL change
since run full-13, so the design was laid out again from synthesis; no metal ECO of full-13's
layout was made, and none is kept in the tree.

Commit 23336c6 was cloned into ``/work/full14`` beside the working checkout, with an empty
build folder, and ``make gds RUN_NAME=full-14`` ran on 8 threads from 23:09, with sign-off's
function checks (bench, coverage, mutants, 4 jobs) of the working checkout beside it for 25
minutes and then a CI run of 45a3af2 (4 threads) for 29 minutes. The clone was then brought to 27c55f3, which adds the
plan-start bench to sign-off's configuration and changes no input of any flow stage (the
stages follow the content of their inputs, and ``make gds`` found the GDS up to date in 2 s),
and ``make signoff RUN_NAME=full-14`` ran sign-off and the project's own checks on that
database from 01:18. ``make pin_timing RUN=full-14 COMMIT=27c55f3`` and ``make pinout
RUN=full-14`` followed, and the layout picture was taken from its DEF
(``scripts/layout_picture.py``).

Verdict: SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels, faults and record not
applicable. Every check of sign-off ran on this run's own layout.

Flow
----

Sign-off counts 46,493 synthesis cells against run full-13's 46,341.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result (flow's own reports)
   * - synthesis, floorplan, scan, grid, placement
     - 40, 4, 1, 4, 139
     - 50.9% starting utilization (886,741 um2 of cells beside 1,082,714 um2 of macros)
   * - clock tree
     - 189
     - 2,174 gate copies, 2,563 gated and ungated leaf buffers (1,430 ``sg13g2_buf_1``, 1,077
       ``sg13g2_buf_2``, 56 ``sg13g2_buf_4``), 175 open heads, 1,212 balance buffers; setup
       +0.329 ns, hold -0.006 ns (placement parasitics)
   * - route
     - 2,338
     - global route with no overflow; setup -1.179 ns before repair and +0.201 ns after it
       (276 hold buffers), hold +0.133 ns; three antenna rounds, 0 router violations
   * - ECO
     - 2,891
     - before it, setup +0.530 ns and hold -0.002 ns (fast) on the extracted wiring; round
       1: 12 clock buffers upsized, the 4 transmit registers given drive 2, 56 buffers from
       the electrical repair, 1 hold buffer, 147 nets rerouted; round 2: 1 slew or
       capacitance miss, setup -0.175 ns, hold +0.072 ns, 1 net split, 12 hold buffers, 19
       nets rerouted; round 3: no slew or capacitance miss, setup +0.357 ns, hold +0.096 ns
   * - final, stream, seal ring and fill
     - 81, 10, 7, 13, 354, 225
     -

The setup miss read at round 2 was not traced path by path; the ECO calls a further round
for any setup or hold miss on the extracted wiring (``flow/eco.tcl``), and round 3 ended at
+0.357 ns on the flow's view.

Sign-off
--------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    6 of 6 items passed, 33 s
    PASS  bench        15 of 15 items passed, 132 s
            note: the runs took 69 s in all; over 40 s makes gatesim and mutants slow
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  antenna      1 of 1 items passed, 147 s
    PASS  placement    3 of 3 items passed, 172 s
    PASS  crossings    13 of 13 items passed, 173 s
    PASS  parasitics   3 of 3 items passed, 232 s
    PASS  electrical   28 of 28 items passed, 233 s
    PASS  corners      15 of 15 items passed, 237 s
    PASS  slack        63 of 63 items passed, 263 s
    PASS  coverage     3 of 3 items passed, 277 s
            note: lines: 98.8% by the design's own bench alone, which is what binds at a release
            note: branches: 95.5% by the design's own bench alone, which is what binds at a release
    PASS  grid         11 of 11 items passed, 334 s
    PASS  rtl          6 of 6 items passed, 462 s
    PASS  exceptions   3 of 3 items passed, 463 s
    PASS  constrained  26 of 26 items passed, 463 s
    PASS  clocks       42 of 42 items passed, 464 s
    PASS  sdc          32 of 32 items passed, 464 s
    PASS  routing      6 of 6 items passed, 1178 s
    PASS  power        6 of 6 items passed, 2054 s
    PASS  ir           2 of 2 items passed, 2849 s
    PASS  lvs          25 of 25 items passed, 3005 s
    PASS  macros       23 of 23 items passed, 3389 s
    PASS  gatesim      18 of 18 items passed, 3534 s
    PASS  mutants      2 of 2 items passed, 3986 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 7 (all): rtl/rocs_hostif_input.sv:49: u_core.u_hostif.u_input.pad_valid is never reset
            note: survivor 11 (all): rtl/rocs_predictor.sv:184: u_core.u_predictor.seq_read_ready is never reset
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
            note: survivor 93 (control): rtl/rocs_predictor.sv:184: u_core.u_predictor.fetch_sequencer is never reset
            note: survivor 107 (control): rtl/rocs_sequencer.sv:137: u_core.u_sequencer.generation_q stuck at 1
    PASS  drc          3 of 3 items passed, 4789 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_screen_cycles=1087 bench_overload_screen_cycles=1428 synth_cells=46493
        die_area_um2=7.1396e+06 core_area_um2=3.8683e+06 cell_area_um2=1.1243e+06
        wire_length_um=3.4958e+06 power_mw=84.344 period_ns=10 setup_slack_ns=0.71461
        hold_slack_ns=0.096018 timed_endpoints=93945 exceptions=7 excepted_endpoints=17350
        max_delays_ns=30
    SIGNOFF PASS rocs_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(Notes that repeat run full-13's word for word are left out above.) The plan-start bench
(``rocs_plan_start_tb``, runs ``test=plan_start`` and ``test=plan_start,adc_ppm=-200``) ran
in coverage, gate simulation and mutants with the other extra benches. Power by group, from
sign-off's power check: memories 52.64 mW, clock network 16.04 mW, pads 9.71 mW, sequential
5.17 mW, combinational 0.79 mW. Sign-off's IR logs read 5.32 mV (0.44%) on VDD and 6.84 mV
(0.57%) on VSS at the power virus.

Mutant 107 (``generation_q`` of the sequencer stuck at 1) survives in this run; it is not
among run full-13's survivors. That register discards plan reads that are in flight when a
boundary comes. Before the mend, a plan swapped in just before a boundary had its
first-entry read in flight at the boundary; by reasoning on the RTL, that is the case the
benches reached. The mend removes it, and the read left in flight at a boundary is the next entry's, fetched by an
interrogation whose slot sample reaches the sequencer 4 cycles before the boundary sample of a
period that a PERIOD write ended early. A sweep of such PERIOD writes across the start of an
interrogation, one core cycle a step at 200 and 500 ppm fast, was written and run on the
RTL and on the mutant, and the mutant passed it (the boundary never came in that window), so
it was not committed. The survivor is listed among the README's known weaknesses.

Own checks
----------

``make signoff`` ran these on the final database after sign-off, each with its bad case
refused, and ended with exit status 0 after 6,032 s:

- clock report: insertion delay 3.005 ns, skew 0.547 ns (earliest 2.458 ns at the host
  output registers, latest 3.005 ns at the report queue's port B), against run full-13's
  2.844 and 0.437 ns and the targets of 3.190 and 0.578 ns
- gate hold: 179 gates of clk, worst gated hold 0.101 ns in func, shift and bist at the fast
  corner; 35 gates of hin_clk, worst 0.107 ns
- floorplan check passed; scan shift through 8 chains (0 of 1,473 bits wrong in flush and
  unload), and the cut chain refused; four-state check passed
- tree by level: 1,212 balance buffers, 2,379 gate cells; 6,063 clock pins at level 11 with
  no balance buffer in their path, 2,087 with one, 301 with two and 3 with three
- ``make ir_power_virus_own``: the own analysis of the power virus read 5.91 mV (0.492%) on
  VDD and 7.53 mV (0.627%) on VSS at 1.25 times its 47.8 mW, against sign-off's 6.65 and 8.55
  mV
- IR maps at 1.25 times: 6.65 mV (0.554%) on VDD and 8.55 mV (0.713%) on VSS at the power
  virus (84.3 mW), the workload's own estimate 5.72 mV (0.476%) and 7.35 mV (0.613%) at
  44.4 mW; ``make ir_hotspots``: at most 0.410% (VDD) and 0.367% (VSS) in the decoders' own
  cells, 0.431% and 0.386% at the clock trunk and tap stages, 0.539% and 0.708% in the
  packer's own cells

The tree came out with twice run full-13's balance buffers and 0.110 ns more skew, from the
same tree scripts; the synthesized netlist differs from full-13's by 152 cells, and the tree
was not examined further.

Run full-13 (4180f56) against this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - full-13 (4180f56)
     - full-14 (23336c6 layout, 27c55f3 sign-off)
   * - setup, slow corner (sign-off)
     - +0.784 ns
     - +0.715 ns
   * - hold (sign-off)
     - +0.083 ns
     - +0.096 ns
   * - power at the power virus
     - 83.578 mW
     - 84.344 mW
   * - IR at the power virus, VDD and VSS
     - 0.39%, 0.43%
     - 0.44%, 0.57%
   * - skew and insertion delay of clk (own script)
     - 0.437, 2.844 ns
     - 0.547, 3.005 ns
   * - synthesis cells
     - 46,341
     - 46,493
   * - balance buffers
     - 601
     - 1,212
