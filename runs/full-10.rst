full-10: first whole run of the gated design
============================================

Commit 09b5ce2 (the 214 clock gates of a3698eb, the ECO's setup margin raised to 0.25 ns for
release 1.2's +0.2 ns, and ``make signoff`` running the tree report and the gate hold report
with its bad case) was cloned into ``/work/full10`` beside the working checkout, with an empty
build folder, and ``make signoff RUN_NAME=full-10`` ran on 8 threads. The release 1.1 rebuild
(``rebuild-1.1.rst``), CI, routed power trials and, from the route on, run full-11 shared the
machine, so the sign-off times below are long.

Verdict: SIGNOFF FAIL on one check, slack, with 28 checks passed. Every own check passed.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result (flow's own reports)
   * - synthesis to placement
     - 32, 3, 1, 3, 122
     - 50.8% starting utilization (883,190 um2 of cells beside 1,082,714 um2 of macros)
   * - clock tree
     - 185
     - 2,181 gate copies, 2,582 leaf buffers, 187 open heads for free-running registers, 771
       balance buffers, 758 hold buffers; setup +0.472 ns, hold +0.141 ns (placement
       parasitics), as in trial gating-3
   * - route
     - 2,374
     - setup +0.307 ns, hold +0.236 ns after repair at global route; 0 router violations
   * - ECO
     - 2,248
     - before it, setup +0.479 ns and hold -0.072 ns (fast) on the extracted wiring; round
       1: 11 clock buffers to ``sg13g2_buf_16``, 33 buffers in 65 nets, 4 nets split, 37
       hold buffers, 84 nets rerouted; round 2 found nothing to repair (setup +0.392 ns,
       hold +0.073 ns)
   * - final, stream and fill
     - 108, 17, 9, 22, 530, 391
     -

Sign-off
--------

::

    FAIL  slack        61 of 63 items passed, 306 s
            fail output_setup/func/slow_1p08V_125C: -0.025399 ns (at least 0), u_core/u_sequencer/tx_data[3]_reg/Q to tx_data[3]; 1 of 22 endpoints miss, by 0.0254 ns in all
            fail output_setup/bist/slow_1p08V_125C: -0.025399 ns (at least 0), u_core/u_sequencer/tx_data[3]_reg/Q to tx_data[3]; 1 of 22 endpoints miss, by 0.0254 ns in all
    PASS  rtl          6 of 6 items passed, 1201 s
    PASS  power        6 of 6 items passed, 3307 s
    PASS  ir           2 of 2 items passed, 4366 s
    PASS  lvs          25 of 25 items passed, 4706 s
    PASS  mutants      2 of 2 items passed, 5945 s
    PASS  gatesim      18 of 18 items passed, 6011 s
    PASS  drc          3 of 3 items passed, 7856 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_screen_cycles=1087 bench_overload_screen_cycles=1428 synth_cells=46351 die_area_um2=7.1396e+06 core_area_um2=3.8683e+06 cell_area_um2=1.1157e+06 wire_length_um=3.5062e+06 power_mw=83.741 period_ns=10 setup_slack_ns=-0.025399 hold_slack_ns=0.073173 timed_endpoints=93780 exceptions=7 excepted_endpoints=17342 max_delays_ns=30
    SIGNOFF FAIL rocs_chip (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

The other checks (lock, design, size, structure, equivalence, bench, placement, parasitics,
electrical, corners, antenna, crossings, coverage, grid, exceptions, clocks, constrained, sdc,
routing, macros) passed. The mutants that survived are pad_valid and seq_read_ready never
reset, ``hin_data[8]`` stuck at 0 at the scan-enable cell, ``fetch_sequencer`` never reset
and ``address_arrival`` inverted in the uplink address gate's enable (86.7% of all, 90.0% of
control).

Cause and fix
-------------

The flow's view false-paths the forwarded-clock outputs, so no repair sees the transmitter's
data path. The tx_data registers sit in the sequencer at about (1,130, 1,450) um, and their
pads on the south edge at (592, 140) um. The register of tx_data[3] drove 222 fF of routed wire
with ``sg13g2_sdfrbpq_1``::

     3  222.7696    1.4023    1.2998   44.0168 ^ u_core/u_sequencer/tx_data[3]_reg/Q (sg13g2_sdfrbpq_1)
     1  182.8081    0.5892    0.9567   44.9735 ^ u_pad_tx_data_3/place18628/X (sg13g2_buf_2)
                                       -0.0254   slack (VIOLATED)

Timed as sign-off times it (its libraries, SPEF and SDC, with ``replace_cell``), drive
strength 2 on the four registers gave:

.. list-table::
   :header-rows: 1

   * - Output
     - Setup, slow, as built (ns)
     - Setup, slow, drive 2 (ns)
     - Hold, fast, as built (ns)
     - Hold, fast, drive 2 (ns)
   * - tx_data[0]
     - +0.485
     - +0.484
     - +0.558
     - +0.562
   * - tx_data[1]
     - +0.476
     - +0.461
     - +0.548
     - +0.557
   * - tx_data[2]
     - +0.045
     - +0.661
     - +0.611
     - +0.473
   * - tx_data[3]
     - -0.025
     - +0.531
     - +0.637
     - +0.517

The ECO's first round now gives the four registers ``sg13g2_sdfrbpq_2`` (70b50e3), and its
rerouting takes their nets. Run full-11 built that commit.

Own checks
----------

``make signoff`` ended with exit status 2 from sign-off's verdict. Every own check passed, and
each bad case was refused:

- clock report: insertion delay 3.030 ns, skew 0.484 ns (earliest 2.546 ns in the packer's
  write words, latest 3.030 ns in its deferred queue)
- gate hold: worst gated hold 0.073 ns in func, shift and bist at the fast corner (the
  packer's window load 3), and 0.079 ns under no gate
- floorplan, scan shift (8 chains, 0 of 1,470 bits wrong in flush and unload), four-state
  check
- IR maps: sign-off's pin voltages at 1.25 times 83.7 mW, 7.71 mV (0.643%) on VDD and 6.67
  mV (0.556%) on VSS; the workload's own estimate at 1.25 times 43.8 mW, 5.87 mV (0.489%) and
  5.65 mV (0.471%); the own analysis of the power virus at 47.1 mW, 6.18 and 5.83 mV at 1.25
  times

Sign-off's IR logs read 6.17 mV (0.514%) on VDD and 5.34 mV (0.445%) on VSS at 83.741 mW.
Finished utilization is 56.8%.
