full-5: release 1.0, whole sign-off run with the ECO's second repair round
==========================================================================

The repository was cloned at 00377b6 into an empty build folder and ``make signoff
RUN_NAME=full-5`` ran on 8 threads without a stop, followed by ``make handoff`` and ``make
pinout RUN=full-5``. ``doc/pin_timing.rst`` was then written from its sign-off reports by
``make pin_timing``. Against run full-4 it brought the bench's transmitter check outside test
mode (de2c580), the crossings entries for the scan enable on ``hin_data[8]`` (2c65bfb), the
ECO stage's second repair round (03b62d7) and the hand-off Liberty without the board's
driving cell (00377b6). The RTL, constraints and flow up to the ECO stage were those of
full-4, and every stage up to the ECO's first round gave full-4's figures exactly.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result (flow's own reports, slow corner)
   * - synthesis
     - 83
     - 62,177 cells (sign-off's count)
   * - placement, stitching, scan-enable tree
     - 274
     - 53.7% starting utilization, eight chains, 9,089 of 9,091 scan flops stitched
   * - clock tree
     - 229
     - setup +0.316 ns, hold +0.111 ns (placement parasitics); 1,778 balance buffers
   * - route
     - 1,858
     - setup -0.511 ns at global route, +0.194 ns after repair; 0 router markers, no open
   * - ECO, first round
     - 3,404 for both rounds
     - 29 buffers in 67 nets, 3 detoured nets split, 34 hold buffers, 214 cells changed, 208
       nets rerouted
   * - ECO, second round
     -
     - 3 capacitance misses on the extracted wiring of the first round; 1 buffer, 2 resized,
       1 net split, 7 hold buffers, 107 cells changed, 109 nets rerouted; then setup +0.229 ns
       (tck; clk +0.413 ns), hold +0.179 ns (slow) and +0.095 ns (fast), no slew or
       capacitance miss off the pads
   * - final and fill
     - 75; 13, 7, 20, 344 and 210
     - stream, seal ring, front-end fill, the kit's metal fill, the metal top-up

The second round found the same three buffers that failed sign-off in run full-4::

    fanout27089/X                           0.30    0.35   -0.05 (VIOLATED)
    fanout27090/X                           0.30    0.33   -0.03 (VIOLATED)
    u_core/place24107/X                     0.30    0.32   -0.02 (VIOLATED)

Sign-off
--------

Sign-off's verdict was SIGNOFF OPEN: 28 groups passed, routing was open on its ``tool:`` row
alone, and frozen, rebuilt, levels, faults and record had nothing to judge::

    OPEN  routing      5 of 6 items passed, 1097 s
            fail top_layer: 70 nets above Metal5: adc_clk on TopMetal2 at 105.000 1336.000 um, ...
    PASS  electrical   28 of 28 items passed, 146 s
    PASS  slack        63 of 63 items passed, 152 s
    PASS  lvs          25 of 25 items passed, 1818 s
    PASS  drc          3 of 3 items passed, 4147 s
    SIGNOFF OPEN rocs_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The same check's wire figures give 0.0 um on TopMetal1 and TopMetal2, and every point that it
names is the centre of a bond pad. The floorplan check's "signal wiring: nothing above
Metal5" stands in.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-4
     - full-5
   * - setup, slow corner, func and bist
     - +0.413 ns
     - +0.413 ns
   * - hold, fast corner
     - +0.048 ns
     - +0.095 ns
   * - shift mode, setup and hold
     - +3.780 ns, +0.048 ns
     - +3.780 ns, +0.095 ns
   * - host outputs at the pins against ``hout_clk``
     - +1.918 ns setup (slow), +0.357 ns hold (fast)
     - +1.918 ns setup (slow), +0.357 ns hold (fast)
   * - capacitance misses at the slow corner
     - 3 (worst 348 fF against 300 fF)
     - 0
   * - clock slew, typical corner
     - 75.7 ps
     - 75.8 ps
   * - IR drop of the power virus, VDD and VSS
     - 0.921%, 0.477% at 119.8 mW
     - 0.921%, 0.478% at 119.8 mW
   * - standard-cell area
     - 1,176,613 um2
     - 1,178,333 um2
   * - utilization, finished
     - 58.4%
     - 58.5%
   * - mutants caught
     - 26 of 30
     - 27 of 30, control 20 of 20
   * - coverage, lines and branches
     - 98.3%, 94.6%
     - 98.5%, 95.4%
   * - gate simulation
     - 17 of 18
     - 18 of 18
   * - crossings
     - failed in shift mode
     - 13 of 13

Sign-off's notes of this run: the comparison of the final netlist with the RTL ran with
``test_mode`` at 0, and 2 of its 29,492 compare points (``range_step[23]`` and
``range_step[24]`` of the predictor) rest on 20,000 random cycles, not on a proof. DRC left
out 1,083 markers inside the kit's pad cells where a bond pad meets its I/O cell. Three
mutants survived (``record_write`` of a decoder, the resets of ``pad_valid`` and
``seq_read_ready``), as listed in the README.

Project's own checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - insertion delay 3.190 ns (limit 3.5), skew 0.578 ns (limit 0.6), on parasitics scaled as
       sign-off's; the limit of 1.0 ns refused as it must be
   * - floorplan check
     - passed; the rotated-macro case refused
   * - scan shift
     - all eight chains flushed and captured, 0 bits wrong; the cut chain refused
   * - four-state check
     - no control output unknown after reset; the copy without a reset refused
   * - IR hot spots
     - VDD 13.82 mV (1.151%) and VSS 7.16 mV (0.597%) at 1.25 times power-virus power; worst
       VDD at (834.7, 1231.8) um along the delay line's south edge; decoder cells 7.68 mV;
       clock trunk stages 6.9 to 7.4 mV; packer cells 9.28 mV; Metal5 over the decoder bank
       5.4% taken by the grid
   * - workload drop (own analysis, estimate)
     - 0.815% VDD and 0.391% VSS at 1.25 times 59.3 mW
   * - power virus by the same own analysis
     - 9.40 mV VDD and 3.99 mV VSS at its own power, against sign-off's 11.05 and 5.73 mV
   * - pin timing document
     - written from the sign-off reports; the report with a slack that does not parse refused

Hand-off
--------

``make handoff`` wrote every view from the final database in 2.5 minutes and ``make pinout
RUN=full-5`` regenerated ``doc/pinout.rst`` and refused the bad port list. None of the views
is committed. Excerpt of the manifest::

    rocs_chip.gds                         221916096  e378faac9dd79aa1...
    rocs_chip.lef                             12862  9edbcd460e14f937...
    rocs_chip_slow_1p08V_125C.lib             56186  45df99fd7e45b7b0...
    rocs_chip_typ_1p20V_25C.lib               56178  9ece3b402800a8a5...
    rocs_chip_fast_1p32V_m40C.lib             56181  33448d051635d188...
    rocs_chip_slow_1p08V_125C.spef         75523051  9fd658926b4e6854...
    rocs_chip_func.sdc                      6181677  4f82a3171832773b...

``make signoff`` ended with status 0, because the verdict was OPEN and every own check passed
and refused its bad case.
