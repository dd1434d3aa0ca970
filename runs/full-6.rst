full-6: whole sign-off run of 3840e72, stopped on a setup miss left by the ECO
=============================================================================

The repository was cloned at 3840e72 into an empty build folder and ``make signoff
RUN_NAME=full-6`` ran on 8 threads. Against release 1.0 it brought the renewed limits (the
routing bar at TopMetal2 and the two wire goals), the empty pending list, the predictor's
range sign formed from the operands and synthesis that keeps every register apart (see
``rtl-comparison.rst``). The machine also ran CI and other jobs during the flow, so the
stage times are longer than in run full-5.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result (flow's own reports, slow corner)
   * - synthesis
     - 41
     - 9,180 flops, 913,902 um2 of cells
   * - placement, stitching, scan-enable tree
     - 179
     - 53.7% starting utilization
   * - clock tree
     - 290
     - setup +0.274 ns, hold +0.157 ns (placement parasitics); 1,359 balance buffers
   * - route
     - 3,144
     - 0 router markers, no open
   * - ECO
     - 1,991
     - one round: 40 buffers in 83 nets, 4 nets split, 2 cells resized for setup, 160 hold
       buffers; setup +0.189 ns on the resizer's estimate, -0.424 ns on the extracted wiring

The ECO's first round read setup -0.087 ns on the routed wiring and repaired it on the
resizer's estimate. Its fanout repair put ``fanout27265``, a ``sg13g2_buf_1``, on a net that
global routing then took round the packer, and the rerouted net came out at 211 fF::

   0.017    0.089    0.334    8.372 ^ u_core/u_packer/place19577/X (sg13g2_buf_2)
   0.211    1.330    1.033    9.405 ^ u_core/u_packer/fanout27265/X (sg13g2_buf_1)
   0.005    0.302    0.411    9.816 v u_core/u_packer/_34273_/Y (sg13g2_a22oi_1)
   ...
                             -0.424   slack (VIOLATED)

The slew of 1.33 ns lies within the pin's limit, so the second round, which ran only for
slew and capacitance misses, did not start. Sign-off read the same figure::

    FAIL  slack        61 of 63 items passed, 187 s
            fail setup/func/slow_1p08V_125C: -0.42388 ns (at least 0), u_core/u_packer/slot_step[0]_reg/Q to u_core/u_packer/step_transmit[10]_reg/D; 4 of 19096 endpoints miss, by 0.9989 ns in all

The ECO stage now starts a further round whenever the extracted wiring misses setup or hold
as well, up to three rounds (commit 4cb1cf2), and run full-7 repeats the stages from the ECO
onward. Sign-off of full-6 was stopped once the checks below had ended, so DRC, LVS and
the remaining checks did not run on this database.

Checks that ended before the stop: lock, design, size, structure, bench, antenna, placement,
equivalence (9,180 of 9,180 registers), crossings (13 of 13), parasitics, electrical (28 of
28), corners, coverage, grid, exceptions, clocks, constrained, sdc, and the comparison with the
RTL, which proved every point from its first reading and ended 510 s into the run::

    PASS  rtl          6 of 6 items passed, 510 s
            note: compared only with test_mode = 0
