rebuild-13: commit 4180f56 rebuilt, stopped in the ECO
======================================================

The final database of run full-13 did not survive a change of machine, and the integration
notes lacked two of its figures: the power virus's share by group and the worst drop in the
hot-spot regions (``make ir_hotspots``). Commit 4180f56 was cloned into an empty build folder
and built with ``make final`` on 8 threads, as run full-13 built it, with one CI run beside
it for about 20 minutes. The aim was a database equal to full-13's, on which sign-off's power
and drop checks and ``make ir_hotspots`` would give full-13's figures.

The database matched run full-13 through global routing and differed after detailed routing,
so the run was stopped in the second round of the ECO and no figure of it stands for
full-13's. No sign-off check ran on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - rebuild-13 (flow's own reports)
     - full-13
   * - synthesis, floorplan, scan, grid, placement, clock tree (seconds)
     - 31, 3, 1, 3, 125, 187
     - 85, 7, 1, 6, 330, 379
   * - clock tree
     - 2,220 gate copies, 601 balance buffers; setup +0.127 ns, hold +0.078 ns (fast)
     - the same
   * - global route, after repair
     - setup +0.134 ns, hold +0.097 ns (fast)
     - the same
   * - detailed route (seconds)
     - 2,438, four antenna rounds
     - 5,802, four antenna rounds
   * - before the ECO, extracted wiring
     - setup +0.800 ns, hold -0.057 ns (fast)
     - setup +0.787 ns, hold -0.059 ns (fast)
   * - ECO round 1
     - 17 clock buffers upsized, 3 nets split, 16 hold buffers
     - 16 clock buffers upsized, 4 nets split, 16 hold buffers
   * - ECO round 2
     - no slew or capacitance miss, setup +0.671 ns, hold -0.035 ns; stopped
     - 2 slew or capacitance misses, setup +0.658 ns, hold -0.014 ns

This is a second case of the README's known weakness: detailed routing is not repeatable to
the last wire on this machine at a fixed thread count. Every stage ran faster than in
full-13, which had one CI run beside it for its first 40 minutes.
