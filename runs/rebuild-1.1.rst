rebuild-1.1: release 1.1 rebuilt for the before side of release 1.2
==================================================================

Release 1.1 (commit b40fcd0) was cloned into an empty build folder and built with ``make final``
on 8 threads, as run full-9 built it, beside run full-10 and CI on the same machine. The
databases of run full-9 did not survive a change of machine, and release 1.2's comparison
needs the tree's cells by level and the power of each unit, which full-9's record does not
hold. Sign-off ran only its power and slack checks on the rebuilt final database
(``signoff run --only power,slack``, 4 threads); the project's clock report and tree report
(``scripts/clock_report.tcl`` and ``scripts/clock_levels.tcl`` of main, with ``CLOCK_DB`` on
the rebuilt database) ran after it. No other check ran, and nothing here is a sign-off of
release 1.1, which stands on run full-9.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synthesis to placement
     - 41, 4, 1, 3, 216
     -
   * - clock tree
     - 266
     - 1,359 balance buffers, as in run full-9
   * - route
     - 2,188
     -
   * - ECO
     - 6,156
     - round 1: 25 clock buffers to ``sg13g2_buf_16``, 38 buffers in 83 nets, 5 nets split,
       198 hold buffers; round 2 started by setup -0.483 ns: 3 buffers in 49 nets, 4 hold
       buffers; round 3 not needed (setup +0.130 ns, hold +0.096 ns on the extracted wiring)
   * - final
     - 150
     -

Figures
-------

Sign-off's power and slack checks passed (2 of 2)::

    figures: power_mw=119.34 period_ns=10 setup_slack_ns=0.13049 hold_slack_ns=0.096092

Power equals run full-9's 119.342 mW to the last digit shown: sequential 31.23 mW, clock
network 24.34 mW, combinational 1.42 mW, pads 9.71 mW and memories 52.64 mW, by sign-off's
groups. Setup reads +0.130 ns where full-9 read +0.188 ns and hold +0.096 ns where it read
+0.099 ns: detailed routing is not repeatable to the last wire at a fixed thread count on
this machine (the README's known weaknesses), and the ECO's second round started from
-0.483 ns here against -0.383 ns in full-9.

The project's clock report read an insertion delay of 2.966 ns and a skew of 0.422 ns (earliest
2.544 ns at the host output registers), against full-9's 2.978 and 0.440 ns.

The tree by level (``scripts/clock_levels.tcl``, slow corner, extracted parasitics)::

    level  kind     cell                count     loads arrival min arrival avg arrival max   slew max
    1      trunk    sg13g2_buf_16           1         1       0.573       0.573       0.573      0.050
    2      trunk    sg13g2_buf_16           1         1       0.728       0.728       0.728      0.049
    3      trunk    sg13g2_buf_16           1         2       0.893       0.893       0.893      0.071
    4      balance  sg13g2_buf_1           19        19       1.333       1.572       1.864      0.065
    4      trunk    sg13g2_buf_16           2         8       1.092       1.113       1.134      0.145
    5      buffer   sg13g2_buf_8            1         2       1.279       1.279       1.279      0.139
    5      gate     sg13g2_slgcp_1          5         6       1.645       1.935       2.092      0.172
    6      buffer   sg13g2_buf_8            4        20       1.527       2.008       2.330      0.142
    6      buffer   sg13g2_buf_16           4        22       1.516       2.021       2.295      0.122
    7      buffer   sg13g2_buf_8           39       178       1.754       2.418       2.572      0.157
    7      buffer   sg13g2_buf_16           3        12       2.068       2.121       2.217      0.105
    8      balance  sg13g2_buf_1            1         1       2.587       2.587       2.587      0.068
    8      buffer   sg13g2_buf_8          185      1032       2.002       2.607       2.786      0.145
    8      buffer   sg13g2_buf_16           5        24       2.002       2.233       2.584      0.135
    9      balance  sg13g2_buf_1            9         9       2.532       2.618       2.634      0.076
    9      buffer   sg13g2_buf_8          237      1282       2.197       2.577       2.850      0.157
    9      buffer   sg13g2_buf_16           7        30       2.278       2.386       2.508      0.116
    10     balance  sg13g2_buf_1         1330      1330       2.437       2.557       2.790      0.088
    10     buffer   sg13g2_buf_8          330      1459       2.340       2.496       2.851      0.178
    10     buffer   sg13g2_buf_16           4        16       2.449       2.556       2.688      0.098
    11     buffer   sg13g2_buf_4            1         1       2.767       2.767       2.767      0.089
    11     buffer   sg13g2_buf_8          983      6174       2.592       2.722       2.964      0.056

    totals by kind and cell
      balance  sg13g2_buf_1         1359
      buffer   sg13g2_buf_16          23
      buffer   sg13g2_buf_4            1
      buffer   sg13g2_buf_8         1779
      gate     sg13g2_slgcp_1          5
      trunk    sg13g2_buf_16           5
      all clock cells               3172

Power by unit and by cell class, from sign-off's instance table (``scripts/power_units.py``;
the memories' configured accesses, 52.6 mW, are outside the table)::

    unit                           1.1 rebuilt
    clock tree at the top level        24.312
    u_packer                           13.102
    pads                                9.710
    u_hostif                            8.395
    gen_decoder[*].u_decoder            6.944
    u_sequencer                         2.807
    u_delay_line                        0.814
    u_sfe                               0.631
    u_predictor                         0.296
    other units and cells               0.571
    sum                                67.582

    class (by cell name)
    flip-flops and latches             31.297
    clock tree buffers                 21.586
    pads                                9.710
    combinational and others            4.095
    memories (Liberty)                  0.878
    clock gates                         0.017
