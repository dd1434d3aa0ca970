full-7: release 1.1 run, stopped by a machine shutdown during DRC
==================================================================

The repository was cloned at 4cb1cf2 and ``make signoff RUN_NAME=full-7`` ran on 8 threads.
The build folder started from run full-6's stages up to routing (synthesis, floorplan, scan,
grid, placement, clock tree and route of 3840e72, made in an empty folder). Their inputs are
the same files in 4cb1cf2, and the Makefile follows the content of every input, so make redid
the ECO stage and every stage after it.

The machine was shut down while the sign-off command ran DRC, about an hour after sign-off
started. Its build folder went with the machine, so no report of this run is kept, and it
has no verdict. The figures below were read from the run's console and the ECO's log while it
ran. Run full-8 repeats the release run from a clean clone into an empty build folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result (flow's own reports, slow corner)
   * - synthesis to route
     - run full-6
     - 9,180 flops, 53.7% starting utilization, 0 router markers
   * - ECO, first round
     - 4,549 for all rounds
     - 40 buffers in 83 nets, 4 nets split, 2 cells resized for setup, 160 hold buffers
   * - ECO, second round
     -
     - started by setup -0.424 ns on the extracted wiring; 3 buffers, 3 cells resized for
       setup, 4 hold buffers
   * - ECO, third round
     -
     - not needed: setup +0.326 ns (tck; clk +0.330 ns), hold +0.211 ns (slow) and +0.088 ns
       (fast) on the extracted wiring
   * - final and fill
     - 81; 10, 7, 18, 565
     - stream, seal ring, front-end fill, the kit's metal fill

::

    eco round 2: 0 slew or capacitance misses, setup -0.424 ns, hold 0.090 ns on the extracted wiring
    eco round 3: 0 slew or capacitance misses, setup 0.326 ns, hold 0.088 ns on the extracted wiring

Every sign-off check that ended before the shutdown passed: lock, design, size, bench,
structure, antenna, placement, equivalence, crossings, parasitics, electrical, slack (63 of
63), corners, coverage, grid, exceptions, clocks, constrained, sdc, power, routing (6 of 6),
the comparison with the RTL (see ``rtl-comparison.rst``), gate simulation (18 of 18), IR drop,
macros, mutants and LVS (25 of 25). DRC, the goals, the record and the project's own checks
did not run.
