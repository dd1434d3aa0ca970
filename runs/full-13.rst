full-13: the five RTL mends of 4180f56
======================================

Commit 4180f56 (release 1.2 with the mends of the uplink AP, the confidence flag, reply
windows that begin before their slot, the last pulse of ``tx_clk`` and the BIST status
crossing) was cloned into ``/work/full13`` beside the working checkout, with an empty build
folder, and ``make signoff RUN_NAME=full-13`` ran on 8 threads from 09:48, with one CI run
beside it for its first 40 minutes. While sign-off ran, ``make clock_report``,
``clock_levels``, ``gate_hold``, ``check_floorplan`` and ``scan_shift`` were run on the same
final database from the same clone, and the layout picture was taken from its DEF.

Verdict: SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels, faults and record not
applicable. Every check of sign-off ran on this run's own layout.

Flow
----

Sign-off counts 46,341 synthesis cells against release 1.2's 46,351. Every stage ran
slower than in run full-12 on this machine: routing needed four antenna rounds and the ECO
three rounds, each with a detailed route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result (flow's own reports)
   * - synthesis, floorplan, scan, grid, placement
     - 85, 7, 1, 6, 330
     - 46,341 synthesis cells (sign-off's count); 50.9% starting utilization (886,498 um2 of cells beside
       1,082,714 um2 of macros)
   * - clock tree
     - 379
     - 2,220 gate copies, 2,628 gated and ungated leaf buffers (1,491 ``sg13g2_buf_1``, 1,094
       ``sg13g2_buf_2``, 43 ``sg13g2_buf_4``), 194 open heads, 601 balance buffers; setup
       +0.127 ns, hold +0.078 ns (placement parasitics)
   * - route
     - 5,802
     - setup +0.134 ns and hold +0.097 ns after repair at global route; 0 router
       violations, no open net
   * - ECO
     - 7,251
     - before it, setup +0.787 ns and hold -0.059 ns (fast) on the extracted wiring; round
       1: 16 clock buffers upsized, 4 nets split, 16 hold buffers, 135 nets rerouted; round
       2: 2 slew or capacitance misses, setup +0.658 ns, hold -0.014 ns; round 3: no slew or
       capacitance miss, setup +0.348 ns, hold +0.083 ns
   * - final, stream, seal ring and fill
     - 114, 14, 8, 23, 583, 357
     -

Sign-off
--------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  placement    3 of 3 items passed, 58 s
    PASS  antenna      1 of 1 items passed, 102 s
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of bondpad_70x70, sg13g2_IOPadOut16mA
    PASS  bench        15 of 15 items passed, 119 s
            note: the runs took 84 s in all; over 40 s makes gatesim and mutants slow
    PASS  equiv        6 of 6 items passed, 183 s
    PASS  crossings    13 of 13 items passed, 212 s
    PASS  parasitics   3 of 3 items passed, 276 s
    PASS  electrical   28 of 28 items passed, 280 s
    PASS  corners      15 of 15 items passed, 296 s
    PASS  slack        63 of 63 items passed, 298 s
    PASS  grid         11 of 11 items passed, 364 s
    PASS  coverage     3 of 3 items passed, 452 s
            note: lines: 98.8% by the design's own bench alone, which is what binds at a release
            note: branches: 95.5% by the design's own bench alone, which is what binds at a release
    PASS  exceptions   3 of 3 items passed, 770 s
    PASS  clocks       42 of 42 items passed, 771 s
    PASS  constrained  26 of 26 items passed, 771 s
    PASS  sdc          32 of 32 items passed, 771 s
    PASS  rtl          6 of 6 items passed, 1801 s
    PASS  power        6 of 6 items passed, 3379 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  lvs          25 of 25 items passed, 3399 s
    PASS  macros       23 of 23 items passed, 4035 s
    PASS  gatesim      18 of 18 items passed, 4169 s
    PASS  routing      6 of 6 items passed, 4194 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed, 4318 s
            note: the pads' own current is left out
            note: not analysed, since they feed no logic cell or macro: IOVDD, IOVSS
            note: static, with ideal supplies: VSS over its 5 pin shapes on TopMetal2, at pads; VDD over its 5 pin shapes on TopMetal2, at pads
    PASS  mutants      2 of 2 items passed, 5087 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 7 (all): rtl/rocs_hostif_input.sv:49: u_core.u_hostif.u_input.pad_valid is never reset
            note: survivor 11 (all): rtl/rocs_predictor.sv:184: u_core.u_predictor.seq_read_ready is never reset
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 93 (control): rtl/rocs_predictor.sv:184: u_core.u_predictor.fetch_sequencer is never reset
    PASS  drc          3 of 3 items passed, 7165 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_screen_cycles=1087 bench_overload_screen_cycles=1428 synth_cells=46341
        die_area_um2=7.1396e+06 core_area_um2=3.8683e+06 cell_area_um2=1.1209e+06
        wire_length_um=3.4874e+06 power_mw=83.578 period_ns=10 setup_slack_ns=0.78376
        hold_slack_ns=0.082985 timed_endpoints=94148 exceptions=7 excepted_endpoints=17480
        max_delays_ns=30
    SIGNOFF PASS rocs_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The locked bench and the extra benches caught the same mutants as in run full-12, and the
same three survive (7, 11 and 93 of this draw, registers that are never reset); the locked
bench alone scores 86.7% and 90.0%. The three new extra benches (``rocs_windows_tb``,
``rocs_tx_clock_tb``, ``rocs_confidence_tb``) ran in bench, coverage, gate simulation and
mutants. Sign-off's IR logs read 4.69 mV (0.39%) on VDD and 5.20 mV (0.43%) on VSS at the
power virus.

Own checks
----------

Run on the final database while sign-off ran (``make signoff`` runs them again after it):

- clock report: insertion delay 2.844 ns, skew 0.437 ns (earliest 2.407 ns in the packer's
  deferred queue, latest 2.844 ns in its reply and retire registers), against release 1.2's
  2.996 and 0.467 ns
- gate hold: 179 gates of clk, worst gated hold 0.100 ns in func, shift and bist at the fast
  corner; 35 gates of hin_clk, worst 0.103 ns
- floorplan check passed; scan shift through 8 chains (0 of 1,473 bits wrong in flush and
  unload), and the cut chain refused
- tree by level: 601 balance buffers, 2,423 gate cells; 7,237 clock pins at level 11 with no
  balance buffer in their path



``make signoff`` then ran every own check again and ended with exit status 0, each bad case
refused. IR maps at 1.25 times: 5.87 mV (0.489%) on VDD and 6.50 mV (0.542%) on VSS at the
power virus (83.6 mW), the workload's own estimate 4.37 mV (0.364%) and 5.35 mV (0.446%) at
43.8 mW. ``make pin_timing`` and ``make pinout`` followed.

Release 1.2 (run full-12) against this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - full-12 (c8dd725)
     - full-13 (4180f56)
   * - setup, slow corner (sign-off)
     - +0.418 ns
     - +0.784 ns
   * - hold (sign-off)
     - +0.075 ns
     - +0.083 ns
   * - power at the power virus
     - 83.734 mW
     - 83.578 mW
   * - IR at the power virus, VDD and VSS
     - 0.512%, 0.444%
     - 0.39%, 0.43%
   * - skew and insertion delay of clk (own script)
     - 0.467, 2.996 ns
     - 0.437, 2.844 ns
   * - synthesis cells
     - 46,351
     - 46,341
   * - balance buffers
     - 771
     - 601
