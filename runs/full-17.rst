full-17: antenna repair to the SRAMs' inside ratio, clock balance on the extracted wiring
=========================================================================================

A clean-clone ``make signoff`` of e9a9172 (8 threads, empty build folder; its build folder is
not on this machine) failed two of the project's own checks. The GDS antenna check found 4
gates over the kit's limit on two nets between standard cells, each gate's driver joined only
above the failing level: ``u_core/u_packer/gen_input_word[5].u_clock_gate/u_cell_clone_14/GATE``
on ``net19798`` (200.9 on Metal4; ``check_antennas`` read 199.70) and ``u_core/_225_/B`` on
``u_core/net21392`` (200.04 on Metal3; ``check_antennas`` 199.44). The clock report failed
the skew of clk at 0.600 ns against 0.6 ns (earliest 2.451 ns at the host output registers
``hout_data[8]`` and ``hout_data[9]``, latest 3.051 ns at the report queue's ``B_CLK``).
Sign-off itself passed every check that it ran on that database.

Causes, read on run full-15's ECO database and the OpenROAD sources:

- ``repair_antennas -ratio_margin`` scales only the partial-ratio rules (ANTENNAAREARATIO),
  and the kit sets only cumulative ones on the metal levels, so the flow's margin of 20
  changed nothing: on run full-15's ECO database ``repair_antennas -ratio_margin 45`` found
  no net, though the report queue's ``B_ADDR[1]`` read 152.9 on Metal4 there and 209.4 in
  the GDS. The router's rounds stop when ``check_antennas`` finds nothing at the kit's limit
  of 200, and ``check_antennas`` leaves out the ratio that an SRAM pin carries inside the
  SRAM (the SRAM LEF's ANTENNAMAXAREACAR: 70.2 on the one-port SRAMs and 82.4 on the
  two-port ones) and a cell's own Metal1 (0.6 to 1.2 on the two nets above).
- The skew's early end was the host output branch, whose buffer the ECO's first round
  upsizes for its slew, and its late end two ungated heads of the report queue and the host
  assembler; nothing balanced the tree after the tree stage.

The mends (1f1329a, e26976f):

- While the flow checks and repairs antennas (the repair at global route, the router's rounds
  after detailed routing and each ECO round's rounds), every level's cumulative limit is
  lowered by the largest ANTENNAMAXAREACAR of the SRAMs in use (82.44) and an allowance of 10
  for the cells' own Metal1, from 200 to 107.6; the kit's limits are put back before a stage
  is saved. The rounds after a detailed route go on to five. On run full-15's ECO database
  that limit finds 285 nets, and the kit's none.
- In the ECO's first round, timed on the extracted wiring, the leaf buffer of the latest clk
  pin is upsized while that lowers the latest arrival, and each head whose pins all lie more
  than 0.50 ns ahead of the latest gets balance buffers.
- The antenna ECO stage and its pin list (``flow/antenna_eco.tcl``, ``flow/antenna_eco.txt``)
  left the build; they ran in ``make gds`` at e9a9172.

The run: a clone of main at 1f1329a in ``/work/full17`` with an empty build folder, ``make
signoff RUN_NAME=full-17`` from 14:45 on 8 threads. While the route stage ran, the ECO's clock
balance was moved inside the round's incremental global route (e26976f, which changes only
``flow/eco.tcl``), and the clone was brought to e26976f before the ECO stage began, with the
stage's content stamp of ``flow/eco.tcl`` rewritten to the new file, so every stage ran on
e26976f's files. ``make antenna_gds`` ran beside sign-off (5 threads).

Verdict: SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels, faults and record not
applicable. ``make signoff`` ended at 19:20 with exit status 0: every own check passed with
every bad case refused, and the GDS antenna check found no gate over the kit's limits.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result (flow's own reports)
   * - synthesis, floorplan, scan, grid, placement, clock tree
     - 39, 3, 1, 3, 148, 201
     - not compared with earlier runs
   * - route
     - 2,932
     - after the repair at global route, setup +0.201 ns and hold +0.092 ns (global-route
       parasitics); 2,554 SRAM diodes; the repair at global route to the limit of 107.6 found
       513 nets and put in 995 diodes and 399 jumpers in five iterations (run full-15, at the
       kit's limit: 240 diodes, 98 jumpers); after detailed routing the rounds found 54, 4 and
       1 nets over 107.6 (90 diodes) and then none, and none over 200; 0 router violations,
       no open net
   * - ECO
     - 7,306
     - before the ECO, extracted: setup +0.357 ns, hold -0.042 ns. Round 1: 10 upper clock
       buffers upsized (the host output branch among them); clock balance: no leaf size
       lowered the latest arrival (3.050 ns), earliest 2.524 ns, 16 heads with one balance
       buffer each; 29 SRAM diodes; antenna rounds 51, 9, 2, 2, 1, then 0 nets over 107.6.
       Round 2 (setup -0.564 ns, hold +0.041 ns, 7 slew or capacitance misses on entry): 18
       SRAM diodes; antenna rounds 13, 1, 0. Round 3 (setup -0.213 ns, hold +0.100 ns on
       entry): 5 SRAM diodes; antenna rounds 2, 0. Every rerouted trunk checked with no net
       over 107.6; 194 repair diodes in all; 0 router violations, no open net after each
       round. After the ECO, extracted: setup -0.016 ns on the flow's view, whose worst path
       is the scan enable from ``hin_data[8]`` to a clock gate's SCE, which the flow's
       constraints time with ``test_mode`` free (``constraints/flow.tcl``); sign-off's worst
       setup is +0.330 ns in func and bist and +0.470 ns in shift
   * - final, stream, seal ring and fill
     - 76, 9, 5, 13, 315, 192
     - clk setup +0.330 ns and hold +0.133 ns (slow) on the flow's extracted view

The final database holds 3,885 antenna diodes: 2,606 at the SRAMs and 1,279 of the repair
(run full-16: 2,597, one of the antenna ECO and 307).

Sign-off
--------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 25 s
    PASS  placement    3 of 3 items passed, 54 s
    PASS  bench        15 of 15 items passed, 81 s
    PASS  antenna      1 of 1 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 95 s
    PASS  crossings    13 of 13 items passed, 143 s
    PASS  grid         11 of 11 items passed, 167 s
    PASS  coverage     3 of 3 items passed, 237 s
    PASS  parasitics   3 of 3 items passed, 406 s
    PASS  electrical   28 of 28 items passed, 408 s
    PASS  corners      15 of 15 items passed, 448 s
    PASS  slack        63 of 63 items passed, 448 s
    PASS  exceptions   3 of 3 items passed, 818 s
    PASS  rtl          6 of 6 items passed, 818 s
    PASS  constrained  26 of 26 items passed, 818 s
    PASS  clocks       42 of 42 items passed, 818 s
    PASS  sdc          32 of 32 items passed, 819 s
    PASS  routing      6 of 6 items passed, 1220 s
    PASS  power        6 of 6 items passed, 1780 s
    PASS  macros       23 of 23 items passed, 2499 s
    PASS  ir           2 of 2 items passed, 3052 s
    PASS  lvs          25 of 25 items passed, 3490 s
    PASS  gatesim      18 of 18 items passed, 3772 s
    PASS  drc          3 of 3 items passed, 4026 s
    PASS  mutants      2 of 2 items passed, 4042 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rocs_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures: setup +0.330 ns (slow corner, func and bist; shift +0.470 ns), hold +0.100 ns (fast
corner), 84.440 mW at the power virus (memories 52.64, clock 16.13, pads 9.71, sequential
5.17, combinational 0.79 mW), static drop 0.445% (5.34 mV) on VDD and 0.582% (6.99 mV) on
VSS, 0 DRC violations, 46,493 synthesis cells, 67,592 placed cells, 3.58 m of wire.
Mutants: 86.7% of all and 85.0% of control on the locked bench alone, with run full-14's four
survivors (7, 11, 93, 107).

The worst setup path in func at the slow corner runs from the memory BIST's
``access_data_q_reg`` to reply buffer 2's SRAM, through some forty buffers of the tree that
carries the BIST data to every SRAM (sign-off's ``setup.rpt``).

GDS antenna check
-----------------

``make antenna_gds`` (17:55 to 18:27 on 5 threads, beside sign-off; ``make signoff`` then
found the result standing for the same GDS and script):

::

    # 31 rule categories read; 0 markers on 0 gates
    PASS: 0 gates over the kit's antenna limits

Own checks
----------

``make signoff`` ran these on the final database after sign-off:

- clock report: insertion delay 3.028 ns, skew 0.533 ns (earliest 2.495 ns at the
  predictor's ``record_azimuth[8]``, latest 3.028 ns at the report queue's ``A_CLK`` and
  ``B_CLK``), against the script's limits of 3.5 and 0.6 ns (the requirements') and the
  README's targets of 3.190 and 0.578 ns; a limit of 1.0 ns refused
- gate hold: 179 gates of clk, worst gated hold 0.100 ns in func, shift and bist at the fast
  corner; 35 gates of hin_clk, worst 0.110 ns; a limit of 10 ns refused
- floorplan check passed; scan shift through 8 chains (0 of 1,473 bits wrong in flush and
  unload), and the cut chain refused; four-state check passed, its bad case refused
- IR maps at 1.25 times: 6.67 mV (0.556%) on VDD and 8.73 mV (0.728%) on VSS at the power
  virus, the workload's own estimate 5.84 mV (0.487%) and 7.56 mV (0.630%) at 44.7 mW; the
  own analysis of the power virus 6.03 mV (0.503%) and 7.73 mV (0.644%) at 1.25 times;
  ``make ir_hotspots``: at most 0.406% (VDD) and 0.368% (VSS) in the decoders' own cells,
  0.432% and 0.386% at the clock trunk and tap stages, 0.541% and 0.723% in the packer's own
  cells
- ``make macro_diodes``: 1,966 SRAM input pins with a diode on their net at most 162.6 um
  away, 582 gates with one at most 81.3 um away; limits of 0.1 um refused
- ``make antenna_gds_cases``: the layout with a diode on Metal1 passed, and both gates of the
  bad layout were refused at Metal4

After ``make signoff``, ``make pin_timing RUN=full-17 COMMIT=e26976f`` and ``make pinout
RUN=full-17`` wrote the Pin timing and Pinout documents, each with its bad case refused.

Runs full-14 and full-16 against this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - full-14 (23336c6 layout)
     - full-16 (antenna ECO)
     - full-17 (main)
   * - setup, slow corner (sign-off)
     - +0.715 ns
     - +0.462 ns
     - +0.330 ns
   * - hold (sign-off)
     - +0.096 ns
     - +0.100 ns
     - +0.100 ns
   * - power at the power virus
     - 84.344 mW
     - 84.384 mW
     - 84.440 mW
   * - IR at the power virus, VDD and VSS
     - 0.44%, 0.57%
     - 0.449%, 0.571%
     - 0.445%, 0.582%
   * - skew and insertion delay of clk (own script)
     - 0.547, 3.005 ns
     - 0.592, 3.044 ns
     - 0.533, 3.028 ns
   * - gates over the kit's antenna limit (GDS antenna check)
     - 2
     - 0
     - 0
   * - antenna diodes
     - not recorded
     - 2,905
     - 3,885

Detailed routing is not repeatable here, so whether the flow's limit leaves every later
build clean is shown only for this one: each routing stage ended with no net over 107.6,
and the GDS, whose SRAM pins carry at most 82.4 inside, has no gate over 200.
