full-4: whole sign-off run with the forwarded host clock, the restructured packer and correlated parasitics
============================================================================================================

The repository was cloned at 24dd098 into an empty build folder and ``make signoff
RUN_NAME=full-4`` ran on 8 threads without a stop, followed by ``make handoff`` and ``make
pinout RUN=full-4``. Against run full-3 it brought the locked host output budget at the pins
with the forwarded ``hout_clk`` and its data delay cells, the scan enable on ``hin_data[8]``,
the fixed 2,672 um outline with the core grown to 1,968 um, the packer's stage-6 compares
formed a cycle early, and the flow's parasitics made equal to sign-off's at every corner, with
the ECO's detour splitting and routing guards.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result (flow's own reports, slow corner)
   * - synthesis
     - 96
     - 62,208 cells
   * - placement, stitching, scan-enable tree
     - 167
     - 53.7% starting utilization in the fixed core, eight chains, 8,838 of 8,840 flops
   * - clock tree
     - 266
     - setup +0.316 ns, hold +0.111 ns (placement parasitics); 1,778 balance buffers
   * - route
     - 1,895
     - setup -0.511 ns at global route, +0.194 ns after repair; 0 router markers, no open
   * - ECO
     - 1,934
     - 34 hold and 118 repair buffers, 3 detoured nets split, 214 cells changed, 208 nets
       rerouted; setup +0.229 ns, hold +0.148 ns (slow) and +0.048 ns (fast) on correlated
       parasitics
   * - final and fill
     - 77; 9, 5, 14, 458 and 280
     - stream, seal ring, front-end fill, the kit's metal fill, the metal top-up

Sign-off
--------

Sign-off's verdict was SIGNOFF FAIL: 21 groups passed, electrical was open, and gatesim,
crossings, routing, drc, lvs, parasitics and slack failed. Routing, drc, lvs, parasitics and
slack failed only on rows of the pending list of run full-3 that this run closed::

    fail pending/setup/func/*: nothing fails under the pending row rocs_chip:slack:setup/func/*: remove the row
    fail pending/opens: nothing fails under the pending row rocs_chip:lvs:opens: remove the row

Setup at the slow corner was +0.413 ns in func and bist (-0.252 ns in run full-3), hold
+0.048 ns at the fast corner, and the host outputs met their budget at the pins against
``hout_clk`` with +1.918 ns of setup (slow) and +0.357 ns of hold (fast). The routed database
had no open and the deck no marker outside the pads' own cells. The ECO stage's own figures
for clk (setup +0.413 ns at the slow corner, hold +0.048 ns at the fast corner) equal
sign-off's, so the correlation of run corr-1 held on a new database; for tck, which sign-off
met with more margin, the ECO's two-corner session read +0.229 ns.

The failures that remain:

- gatesim, on the final netlist only::

      fail final/test=bist: fails from seed1, seed2, seed3, ones: BENCH FAIL: 2 errors in test bist,
      after: ERROR 290225 ns: tx_data changed at 290210 ns, not on the tx_clk falling edge at 290195 ns

  The bench raises ``test_mode`` in that run, and ``tx_data[1]`` then carries the end of the
  hin_clk scan chain through its test multiplexer, as the specification states. The stitcher
  ended that chain on ``u_core.u_hostif.u_input.word_count[0]_reg``, which held 1; in run
  full-3 it ended on a flop that held 0, and the synthesized netlist has no chain. The bench's
  uplink receiver now watches ``tx_data`` only while ``test_mode`` is low (de2c580).
- crossings, in mode shift::

      fail unlisted/shift: 1 crossings with no [[crossing]] entry: hin_data[8] (adc_clk+clk+hin_clk)
      to u_core.u_tck_reset_sync.second_stage_reg (tck)
      fail synchroniser/u_core.u_hostif.u_input.drop_count_gray[*]_reg: in mode shift, ... logic
      between stage 1 ... and ... q_reg takes hin_data[8] (a clear or an enable goes under gated_by)

  The scan_en port had been held low as an inserted input. ``hin_data[8]`` is a functional
  port that the shift constraints leave free, so the search saw the scan multiplexers between
  synchronizer stages. The configuration lists the scan enable under gated_by in shift mode
  and lists its path into the two scan flops of the tck reset synchronizer (2c65bfb).
- electrical, capacitance at the slow corner in every mode::

      fail capacitance/func/slow_1p08V_125C: 3 pins over; worst fanout27089/X 348 fF (at most 300),
      fanout27090/X 327.2 fF (at most 300)

  These buffers drive packer nets that the ECO stage rerouted after its repair, because it had
  moved some of their loads, and nothing looked at the extracted wiring again. The ECO stage
  now repairs another round while its own routed result misses a limit (03b62d7).
- routing top_layer, the ``tool:`` row: ``70 nets above Metal5: adc_clk on TopMetal2 at
  105.000 1336.000 um ...``, every point the centre of a bond pad, while the check's own
  figures give 0.0 um of wire on TopMetal1 and TopMetal2.

Checks on run full-4's database after the fixes
-----------------------------------------------

Each of these ran sign-off's own check or the project's ECO stage on full-4's files, with the
configuration or flow of the commit named.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Result
   * - cross-5
     - 2c65bfb
     - ``signoff run --only crossings``
     - 13 of 13 items pass
   * - gatesim-5
     - de2c580
     - ``signoff run --only bench,gatesim``
     - bench 15 of 15, gatesim 18 of 18
   * - eco-6
     - 03b62d7
     - the ECO stage with full-4's ECO database as its routed input
     - the three capacitance misses repaired, none on the extracted wiring of the second
       round's check; setup +0.229 ns (slow), hold +0.179 ns (slow) and +0.095 ns (fast);
       router clean; not through sign-off

Project's own checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - insertion delay 3.189 ns (limit 3.5), skew 0.578 ns (limit 0.6), on parasitics scaled as
       sign-off's; the limit of 1.0 ns refused as it must be
   * - floorplan check
     - passed; the rotated-macro case refused
   * - scan shift
     - all eight chains flushed and captured, 0 bits wrong; the cut chain refused
   * - four-state check
     - no control output unknown after reset; the copy without a reset refused
   * - IR hot spots
     - VDD 13.82 mV (1.151%) at 1.25 times power-virus power at (834.7, 1231.8) um, in one row of
       rails along the delay line's south edge; decoder cells 7.68 mV; clock trunk stages 6.9
       to 7.4 mV; packer cells 9.28 mV; Metal5 over the decoder bank 5.4% taken by the grid
   * - workload drop (own analysis, estimate)
     - 0.815% VDD and 0.390% VSS at 1.25 times 59.3 mW
   * - power virus by the same own analysis
     - 9.40 mV VDD and 3.99 mV VSS at its own power, against sign-off's 11.05 and 5.72 mV
       (0.85 and 0.70 times); the own analysis counts the SRAMs' simulated accesses, and
       sign-off adds an access every port-clock cycle

The clock tree of this run is 0.34 ns later than run full-3's (3.189 ns against 2.849 ns),
with 1,778 balance buffers against 421. The clock report now extracts with sign-off's scaled
capacitance, which run full-3's did not, and the tree's trim lifts the ungated leaves to the
latest gated decoder branch (3.088 ns at the tree stage). How much of the 0.34 ns each part
gives was not measured. Skew at 0.578 ns leaves 22 ps to the limit.

Hand-off
--------

``make handoff`` wrote every view from the final database in 2.5 minutes (manifest excerpt
below), and ``make pinout RUN=full-4`` regenerated ``doc/pinout.rst`` from it and refused the
bad port list. None of the views is committed. The own checks all passed and each refused
its bad case, so ``make signoff`` ended with status 1 for sign-off's verdict alone::

    rocs_chip.gds                         221886316  67b9b778...
    rocs_chip.lef                             12862  9edbcd46...
    rocs_chip_slow_1p08V_125C.lib             56206  23ad88b2...
    rocs_chip_fast_1p32V_m40C.lib             56181  e59783e9...
    rocs_chip_slow_1p08V_125C.spef         75472501  f7c55439...
    rocs_chip_func.sdc                      6181677  4f82a317...
