full-8: release 1.1, whole sign-off run from a clean clone
==========================================================

The repository was cloned at 4cb1cf2 into an empty build folder, and ``make signoff
RUN_NAME=full-8`` ran on 8 threads, followed by ``make handoff``, ``make pinout RUN=full-8``
and ``make pin_timing RUN=full-8 COMMIT=4cb1cf2``. A clock-tree trial on 4 threads and CI
ran on the same machine during the flow, so the stage times are longer than in run full-5.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result (flow's own reports, slow corner)
   * - synthesis
     - 79
     - 9,180 flops
   * - floorplan, scan flops, grid
     - 15
     - 53.7% starting utilization (993,019 um2 of cells)
   * - placement, stitching, scan-enable tree
     - 305
     -
   * - clock tree
     - 480
     - setup +0.274 ns, hold +0.157 ns (placement parasitics); 1,359 balance buffers
   * - route
     - 3,368
     - 0 router markers, no open; setup -1.030 ns at global route, +0.296 ns after repair
       there
   * - ECO, first round
     - 6,994 for all rounds
     - setup -0.191 ns and hold -0.074 ns on the routed wiring before it; 38 buffers in 83
       nets, 5 nets split, 2 cells resized for setup, 149 hold buffers, 296 nets rerouted
   * - ECO, second round
     -
     - started by setup -0.444 ns on the extracted wiring; 3 buffers in 48 nets, 4 cells
       resized for setup, 6 hold buffers, 20 nets rerouted
   * - ECO, third round
     -
     - not needed: setup +0.185 ns, hold +0.205 ns (slow) and +0.088 ns (fast) on the
       extracted wiring, no slew or capacitance miss
   * - final, stream and fill
     - 233; 27, 17, 35, 689, 543
     - final database; stream, seal ring, front-end fill, the kit's metal fill, the metal
       top-up

::

    eco round 2: 0 slew or capacitance misses, setup -0.444 ns, hold 0.090 ns on the extracted wiring
    eco round 3: 0 slew or capacitance misses, setup 0.185 ns, hold 0.088 ns on the extracted wiring

Up to the clock tree the figures equal those of run full-6, which built 3840e72 (the same
inputs for these stages) in an empty folder on the same thread count. From detailed routing
on they differ: full-6's ECO read -0.087 ns before its first round and added 40 and 160
buffers, where full-8 read -0.191 ns and added 38 and 149. The router's result is therefore
not repeatable to the last wire here, and the ECO's rounds absorb the difference. Setup at
the end is +0.185 ns here against +0.413 ns in run full-5, and both lie above the
specification's bar of 0.

Sign-off
--------

Sign-off started at 01:45. When this record was written it had no verdict yet, because DRC
was still running. Its lines so far, without the notes that repeat earlier runs'::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        15 of 15 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 410 s
    PASS  electrical   28 of 28 items passed, 436 s
    PASS  slack        63 of 63 items passed, 451 s
    PASS  clocks       42 of 42 items passed, 784 s
    PASS  power        6 of 6 items passed, 2005 s
    PASS  routing      6 of 6 items passed, 2186 s
    PASS  rtl          6 of 6 items passed, 2187 s
            note: compared only with test_mode = 0
    PASS  ir           2 of 2 items passed, 3205 s
    PASS  gatesim      18 of 18 items passed, 3526 s
    PASS  mutants      2 of 2 items passed, 4425 s
    PASS  lvs          25 of 25 items passed, 4476 s
    (DRC still running)

Every other check passed as well: size, structure, placement, antenna, coverage, crossings
(13 of 13), grid, parasitics, corners, exceptions, constrained, sdc and macros. The mutants
that survive are the three of run full-5 (``record_write`` of a decoder, ``pad_valid`` and
``seq_read_ready``). The lock check read N/A because the clone lay outside the workspace,
where no locked copy sits beside it. ``signoff lock`` in the working checkout, whose limits
and bench equal 4cb1cf2's, passed (35 of 35 files, no pending row).

The comparison with the RTL wrote its first reading at 01:46:58, handed the miter to ABC at
02:09:44 and passed at 02:21:22, 2,187 s into the run, with an empty ``points.txt`` and no
second reading in its folder. A routed trial's sign-off checks on 4 threads and CI ran on
the machine at the same time, so it took twice as long as in run full-7.

Sign-off's IR logs read 9.71 mV (0.81%) on VDD and 5.76 mV (0.48%) on VSS at the power
virus, and its instance table with the macros' setting sums to 119.3 mW: memories 52.6 mW,
flip-flops 31.2 mW, clock network 21.5 mW, pads 9.7 mW and combinational cells 4.1 mW.

The project's clock report, run on the final database (``scripts/clock_report.tcl``,
extracted, slow corner), fails skew::

    arrival earliest 2.604 ns, mean 2.811 ns, latest 3.315 ns
    PASS insertion delay  3.315 ns, limit 3.500 ns
    FAIL skew             0.711 ns, limit 0.600 ns

Run full-5 read 0.578 ns and 3.190 ns. The earliest pins are the gated registers of decoder
2, the latest the packer's window registers. Their clock passes an upper branch of the tree
builder whose ``sg13g2_buf_8`` (``clkbuf_4_10_0_clock_tap_net``) drives 361 fF of wire with
0.28 ns of slew, so the next two levels take 0.46 and 0.34 ns where others take about 0.2 ns::

     5    0.361    0.283    0.267   11.777 ^ clkbuf_4_10_0_clock_tap_net/X (sg13g2_buf_8)
     4    0.216    0.184    0.455   12.232 ^ clkbuf_6_41_0_clock_tap_net/X (sg13g2_buf_8)
     4    0.207    0.177    0.336   12.568 ^ clkbuf_8_164__f_clock_tap_net/X (sg13g2_buf_8)
     6    0.033    0.053    0.237   12.805 ^ clkbuf_leaf_690_clock_tap_net/X (sg13g2_buf_8)

The balance rounds trim leaves on the global-route estimate, and with the placement that
3840e72's netlist gave (9,180 flops kept apart against 9,168) they left 1,359 balance buffers
against full-5's 1,778, and this branch late on the extracted wiring. Release 1.1 therefore
misses the specification's skew limit by 0.111 ns. The fix is in the tree (the upper
branches' drive and buffer spacing), and needs a new whole run.

The other own checks of ``make signoff`` (floorplan, scan shift, four-state check, IR maps)
run after sign-off and had not run when this record was written, nor had ``make handoff``.
``doc/pinout.rst`` and ``doc/pin_timing.rst`` were written from this run's final database
and sign-off's timing reports by the scripts behind ``make pinout`` and ``make pin_timing``.
