full-12: release 1.2
====================

Commit c8dd725 (the design of run full-11's commit 70b50e3, with the gating bench in CI and
in sign-off as an extra bench, and the records of runs full-10 and rebuild-1.1) was cloned
into ``/work/full12`` beside the working checkout, with an empty build folder, and ``make
signoff RUN_NAME=full-12`` ran on 8 threads from 20:23 to 23:07, with one CI run beside it
for its first 20 minutes. ``make pin_timing RUN=full-12 COMMIT=c8dd725``, ``make pinout
RUN=full-12`` and ``make handoff`` followed on its final database.

Verdict: SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels, faults and record not
applicable. ``make signoff`` ended with exit status 0: every own check passed, and each bad
case was refused.

Every figure that sign-off recorded equals run full-11's (``runs/signoff.csv`` is the same
file), and so do the power by unit and class, the IR figures, the clock report, the tree by
level, the gate hold, the pin timing document and the pinout. The ECO's round 2 read the same
setup and hold as in run full-11, and its rounds made the same changes (11 clock buffers, 4
transmitter registers, 38 hold buffers, 102 nets rerouted).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result (flow's own reports)
   * - synthesis, floorplan, scan, grid, placement
     - 30, 3, 0, 3, 122
     - 46,351 synthesis cells; 50.8% starting utilization (883,190 um2 of cells beside
       1,082,714 um2 of macros in 3,868,300 um2 of core)
   * - clock tree
     - 181
     - 2,181 gate copies, 2,582 gated and ungated leaf buffers (1,462 ``sg13g2_buf_1``,
       1,064 ``sg13g2_buf_2``, 56 ``sg13g2_buf_4``), 187 open heads for free-running
       registers, 771 balance buffers; setup +0.472 ns, hold +0.141 ns (placement
       parasitics)
   * - route
     - 2,035
     - setup +0.307 ns and hold +0.236 ns after repair at global route; 0 router
       violations, no open net
   * - ECO
     - 1,553
     - before it, setup +0.571 ns and hold -0.057 ns (fast) on the extracted wiring; round
       1: 11 clock buffers to ``sg13g2_buf_16``, the four transmitter data registers to
       ``sg13g2_sdfrbpq_2``, 4 nets split, 38 hold buffers, 88 cells new or changed, 102
       nets rerouted; round 2: no slew or capacitance miss, setup +0.420 ns, hold +0.075 ns
   * - final, stream, seal ring and fill
     - 85, 12, 7, 13, 318, 199
     -

Sign-off
--------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 30 s
    PASS  placement    3 of 3 items passed, 32 s
    PASS  antenna      1 of 1 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 94 s
    PASS  bench        15 of 15 items passed, 156 s
    PASS  crossings    13 of 13 items passed, 175 s
    PASS  parasitics   3 of 3 items passed, 208 s
    PASS  electrical   28 of 28 items passed, 209 s
    PASS  corners      15 of 15 items passed, 211 s
    PASS  slack        63 of 63 items passed, 212 s
    PASS  coverage     3 of 3 items passed, 242 s
            note: lines: 98.8% by the design's own bench alone, which is what binds at a release
            note: branches: 95.5% by the design's own bench alone, which is what binds at a release
    PASS  grid         11 of 11 items passed, 362 s
    PASS  exceptions   3 of 3 items passed, 471 s
    PASS  clocks       42 of 42 items passed, 471 s
    PASS  constrained  26 of 26 items passed, 471 s
    PASS  sdc          32 of 32 items passed, 472 s
    PASS  rtl          6 of 6 items passed, 1086 s
    PASS  power        6 of 6 items passed, 1089 s
    PASS  routing      6 of 6 items passed, 1676 s
    PASS  lvs          25 of 25 items passed, 2518 s
    PASS  ir           2 of 2 items passed, 2630 s
    PASS  gatesim      18 of 18 items passed, 3376 s
    PASS  macros       23 of 23 items passed, 3385 s
    PASS  mutants      2 of 2 items passed, 3768 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 7 (all): rtl/rocs_hostif_input.sv:49: u_core.u_hostif.u_input.pad_valid is never reset
            note: survivor 10 (all): rtl/rocs_predictor.sv:184: u_core.u_predictor.seq_read_ready is never reset
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 93 (control): rtl/rocs_predictor.sv:184: u_core.u_predictor.fetch_sequencer is never reset
    PASS  drc          3 of 3 items passed, 4214 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_screen_cycles=1087 bench_overload_screen_cycles=1428 synth_cells=46351
        die_area_um2=7.1396e+06 core_area_um2=3.8683e+06 cell_area_um2=1.1157e+06
        wire_length_um=3.5056e+06 power_mw=83.734 period_ns=10 setup_slack_ns=0.41771
        hold_slack_ns=0.0753 timed_endpoints=93783 exceptions=7 excepted_endpoints=17348
        max_delays_ns=30
    SIGNOFF PASS rocs_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With the gating bench beside the locked bench, 28 of 30 mutants of all and 19 of 20 of
control were caught and one was proved equivalent (93.3% and 95.0%); the gating bench caught
mutants 18 (``hin_data[8]`` stuck at 0 at the scan-enable cell) and 98 (``address_arrival``
inverted in the uplink address gate's enable). The locked bench alone, the figure that
binds at a release, scores 86.7% and 90.0%.

Sign-off's power report gives 83.734 mW at the power virus: memories 52.64, clock network
15.46, pads 9.71, sequential 5.14, combinational 0.78 mW. Its IR logs read 6.14 mV (0.51%)
on VDD and 5.33 mV (0.444%) on VSS, each at an upper clock buffer beside the target file's
memories (``clkbuf_4_14_0_clock_tap_net`` in the packer channel, ``clkbuf_6_57_0_clock_tap_net``
below ``u_target_lo``).

Own checks
----------

- clock report: insertion delay 2.996 ns, skew 0.467 ns (earliest 2.529 ns in the packer's
  write words, latest 2.996 ns in its deferred queue); the limit of 1 ns was refused
- tree by level: 771 balance buffers; 7,149 clock pins at level 11 with no balance buffer in
  their path, 1,285 with one, 5 with two, 17 at level 10 and 2 at level 2
- gate hold: 179 gates of clk and the registers under no gate, worst gated hold 0.075 ns in
  func, shift and bist at the fast corner (the packer's window load 3); the limit of 10 ns
  was refused with 1,077 misses; the 35 gates of hin_clk, reported afterwards by the same
  script on the same database, worst 0.113 ns (``gate-hold.rst``)
- floorplan check; scan shift through 8 chains (0 of 1,470 bits wrong in flush and unload;
  the cut chain refused); four-state check
- IR: sign-off's pin voltages at 1.25 times 83.7 mW, 7.68 mV (0.640%) on VDD at an upper
  clock buffer (``clkbuf_4_14_0_clock_tap_net``) in the packer channel and 6.66 mV (0.555%)
  on VSS; decoder cells at most 6.22 mV (0.518%); the workload's own estimate at 1.25 times
  43.8 mW, 5.83 mV (0.486%) and 5.63 mV (0.469%); the own analysis of the power virus at
  47.1 mW, 6.15 mV (0.512%) and 5.80 mV (0.484%) at 1.25 times

Finished utilization is 56.8% (1,115,680 um2 of cells beside the macros).

Clock tree by level
-------------------

``make clock_levels`` on the final database, slow corner, extracted parasitics; a level is
the count of buffers and gates from the clk pad, balance buffers not counted (arrivals and
slews in ns, loads in pins)::

    level  kind     cell                count     loads arrival min arrival avg arrival max   slew max
    1      trunk    sg13g2_buf_16           1         1       0.576       0.576       0.576      0.057
    2      trunk    sg13g2_buf_16           1         3       0.768       0.768       0.768      0.070
    3      trunk    sg13g2_buf_16           1         1       0.974       0.974       0.974      0.037
    4      buffer   sg13g2_buf_8            1         2       1.156       1.156       1.156      0.137
    5      buffer   sg13g2_buf_16           2         4       1.369       1.370       1.370      0.109
    6      buffer   sg13g2_buf_8            4        16       1.659       1.687       1.734      0.151
    7      buffer   sg13g2_buf_8           13        52       1.902       1.926       1.976      0.150
    7      buffer   sg13g2_buf_16           3        12       1.881       1.899       1.929      0.103
    8      buffer   sg13g2_buf_8           59       311       2.095       2.158       2.270      0.144
    8      buffer   sg13g2_buf_16           5        25       2.088       2.161       2.240      0.115
    9      balance  sg13g2_buf_1          771       771       2.337       2.425       2.627      0.151
    9      buffer   sg13g2_buf_8          335      2393       2.225       2.340       2.586      0.085
    9      buffer   sg13g2_buf_16           1         5       2.478       2.478       2.478      0.081
    10     buffer   sg13g2_buf_8            5        18       2.617       2.643       2.661      0.068
    10     gate     sg13g2_slgcp_1       2393      2393       2.383       2.540       2.809      0.142
    11     buffer   sg13g2_buf_1         1370      2528       2.529       2.692       2.993      0.190
    11     buffer   sg13g2_buf_2          967      5463       2.578       2.710       2.982      0.171
    11     buffer   sg13g2_buf_4           57       448       2.595       2.716       2.858      0.111

    totals by kind and cell
      balance  sg13g2_buf_1          771
      buffer   sg13g2_buf_1         1370
      buffer   sg13g2_buf_16          11
      buffer   sg13g2_buf_2          967
      buffer   sg13g2_buf_4           57
      buffer   sg13g2_buf_8          417
      gate     sg13g2_slgcp_1       2393
      trunk    sg13g2_buf_16           3
      all clock cells               5989

    sinks by level and balance buffers in their path
      level  2,  0 balance buffers:      2 sinks
      level 10,  0 balance buffers:     17 sinks
      level 11,  0 balance buffers:   7149 sinks
      level 11,  1 balance buffers:   1285 sinks
      level 11,  2 balance buffers:      5 sinks

Hand-off
--------

``make handoff`` wrote the views from the final database (views 24 s, Liberty 19, 17 and 19 s,
SDC 15, 16 and 16 s). Its manifest, without the hashes::

    file                                     bytes
    rocs_chip.gds                            207507214
    rocs_chip.lef                            12862
    rocs_chip.v                              14230766
    rocs_chip_pg.v                           23487428
    rocs_chip_slow_1p08V_125C.lib            56203
    rocs_chip_typ_1p20V_25C.lib              56176
    rocs_chip_fast_1p32V_m40C.lib            56180
    rocs_chip_slow_1p08V_125C.spef           65477366
    rocs_chip_typ_1p20V_25C.spef             65477363
    rocs_chip_fast_1p32V_m40C.spef           65477366
    rocs_chip_func.sdc                       6267075
    rocs_chip_shift.sdc                      6268132
    rocs_chip_bist.sdc                       6267141
