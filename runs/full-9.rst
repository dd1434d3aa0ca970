full-9: release 1.1, whole sign-off run from a clean clone
==========================================================

Release 1.1 is commit b40fcd0 on the branch ``release-1.1``, which is 4cb1cf2 with one change
in the ECO stage (below). The branch is merged into main at 5e53243. The repository was cloned
at b40fcd0 into ``/work/full9`` beside the working checkout, with an empty build folder, and
``make signoff RUN_NAME=full-9`` ran on 8 threads, followed by ``make handoff``, ``make pinout
RUN=full-9`` and ``make pin_timing RUN=full-9 COMMIT=b40fcd0``. A routed trial of release 1.2
on 4 threads and CI ran on the same machine during the flow.

Cause and fix
-------------

Run full-8 missed the specification's skew of clk by the project's clock report (0.711 ns
against 0.6 ns). The report on its databases read 0.494 ns after the tree (placement
parasitics) and 0.706 ns already on the routed database before the ECO, so the skew came
from the difference between the tree stage's global-route estimate and the routed wire.
Timed on the extracted wiring, a few upper branches of the tree builder drive long routed
wires with one ``sg13g2_buf_8`` and a slow edge (``clkbuf_4_10_0_clock_tap_net`` 0.31 ns of
slew), and the leaves below them came out up to 0.26 ns later than the tree stage's estimate.

The ECO stage's first round now swaps every tree buffer that drives further tree buffers or
gates and shows more than 0.16 ns of slew on the extracted wiring for ``sg13g2_buf_16``,
before any other repair, so the swapped cells and their nets are legalized and rerouted with
the round's other edits. On full-8's routed database, timed without rerouting, the 25 such
buffers gave 0.469 ns of skew and 3.045 ns of insertion delay. In this run the same 25
buffers were swapped, and after the first round's rerouting the report read 0.440 ns and
2.980 ns.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result (flow's own reports, slow corner)
   * - synthesis
     - 103
     - 9,180 flops
   * - floorplan, scan flops, grid
     - 22
     - 53.7% starting utilization (993,019 um2 of cells)
   * - placement, stitching, scan-enable tree
     - 427
     -
   * - clock tree
     - 574
     - 1,359 balance buffers, as in run full-8
   * - route
     - 4,340
     - setup +0.296 ns and hold +0.209 ns after repair at global route, as in run full-8
   * - ECO, first round
     - 6,903 for all rounds
     - setup -0.244 ns and hold -0.080 ns on the routed wiring before it; 25 clock buffers
       to ``sg13g2_buf_16``, 39 buffers in 84 nets, 5 nets split, 2 cells resized for setup,
       202 hold buffers, 281 nets rerouted
   * - ECO, second round
     -
     - started by setup -0.383 ns on the extracted wiring; 3 buffers in 46 nets, 2 cells
       resized for setup, 12 hold buffers, 58 nets rerouted
   * - ECO, third round
     -
     - not needed: setup +0.188 ns, hold +0.099 ns (fast) on the extracted wiring, no slew
       or capacitance miss
   * - final, stream and fill
     - final, stream 17, seal ring 11, front-end fill 29, metal fill 681 (metal fill with top-up)
     - final database; stream, seal ring, front-end fill, the kit's metal fill, the metal
       top-up

::

    eco clock buffers upsized: 25
    eco round 2: 0 slew or capacitance misses, setup -0.383 ns, hold 0.016 ns on the extracted wiring
    eco round 3: 0 slew or capacitance misses, setup 0.188 ns, hold 0.099 ns on the extracted wiring

Up to the ECO the figures equal those of run full-8. Detailed routing again differed from
full-8's (setup -0.244 ns before the ECO against -0.191 ns), as the known weakness on the
router's repeatability says.

Sign-off
--------

Sign-off started at 08:46 and ended SIGNOFF PASS, and ``make signoff`` ended with exit
status 0, every own check passing::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 43 s
    PASS  crossings    13 of 13 items passed, 210 s
    PASS  electrical   28 of 28 items passed, 225 s
    PASS  slack        63 of 63 items passed, 231 s
    PASS  clocks       42 of 42 items passed, 409 s
    PASS  rtl          6 of 6 items passed, 1288 s
    PASS  power        6 of 6 items passed, 1308 s
    PASS  routing      6 of 6 items passed, 1969 s
    PASS  ir           2 of 2 items passed, 2584 s
    PASS  gatesim      18 of 18 items passed, 2743 s
    PASS  mutants      2 of 2 items passed, 3150 s
    PASS  lvs          25 of 25 items passed, 3758 s
    PASS  drc          3 of 3 items passed, 7002 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS rocs_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other checks (design, size, structure, placement, antenna, equiv, coverage, parasitics,
corners, grid, exceptions, constrained, sdc, macros) passed too. Frozen, rebuilt, levels,
faults and record are not applicable to this configuration, as the command says for each.
The lock check ran this time, because the clone lay beside the working checkout, and passed.
DRC counted no marker outside the kit's black boxes, and left out 1,083 markers inside
them where a bond pad meets its I/O cell, as in earlier runs. The mutants that survive are
the three of runs full-5 and full-8.

The comparison with the RTL proved every point from its first reading and passed 1,288 s into
the run, with a trial's ECO and CI beside it.

Recorded figures (``runs/signoff.csv``): setup +0.188 ns, hold +0.099 ns, power 119.342 mW,
62,114 synthesis cells, 84,288 timed endpoints, 3.81 m of wire. Sign-off's IR logs read
8.43 mV (0.70%) on VDD and 5.77 mV (0.48%) on VSS at the power virus, 10.53 mV (0.878%) and
7.21 mV (0.601%) at 1.25 times. Its instance table, classed as in run full-8, gives
flip-flops 31.2 mW, clock network 21.6 mW, pads 9.7 mW and combinational cells 4.2 mW,
beside the memories' configured accesses. Finished utilization is 56.3% for a start of
53.7%.


Own checks
----------

``make signoff`` ran the project's checks after sign-off, and each passed, with its bad case
refused where it has one::

    arrival earliest 2.539 ns, mean 2.721 ns, latest 2.978 ns
    PASS insertion delay  2.978 ns, limit 3.500 ns
    PASS skew             0.440 ns, limit 0.600 ns

The floorplan check, scan shift through every chain (cut case refused), the four-state check
(bad case refused), the IR hot spots and maps passed. The workload's own IR estimate reads
7.44 mV (0.620%) on VDD and 4.33 mV (0.360%) on VSS at 1.25 times its 58.9 mW. The own
analysis of the power virus reads 8.40 mV and 4.71 mV at 65.5 mW, beside sign-off's figure.
The host output window is valid 6.92 ns before the edge at the slow corner and held 0.35 ns
after it at the fast corner (``doc/pin_timing.rst``).

Against run full-5 (release 1.0): skew 0.440 ns against 0.578 ns and insertion delay 2.978 ns
against 3.190 ns, from the ECO's 25 larger clock buffers; setup +0.188 ns against +0.413 ns,
after an ECO of 214 hold buffers (full-5: 41) and a second round that repaired a
-0.383 ns setup path, whose cause was not traced; power 119.3 mW against 119.8 mW; IR 0.878% against 0.921% on VDD.
The synthesis cell count differs (62,114 against 62,177) because of 3840e72's netlist.

