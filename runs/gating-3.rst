gating-3: all clock gates and the ECO's clock buffer swap, routed trial
=======================================================================

Commit a3698eb (the sequencer's window match gated, 214 gates) was built on 4 threads in a
build folder of its own from an empty start, while run full-9 ran beside it. The flow went
through routing. The ECO stage began and was stopped in its first round, after it had
swapped 11 upper clock buffers for ``sg13g2_buf_16`` and put in 32 buffers and 11 hold
buffers, before its rerouting ended. No sign-off check ran on this trial, so it gives no
power, IR, gate simulation or scan shift figure.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result (flow's own reports, slow corner)
   * - synthesis
     - 90
     - 214 gates
   * - placement
     - 346
     -
   * - clock tree
     - 462
     - 2,181 gate copies, 2,582 leaf buffers, 187 open heads, 1,062 scan-enable twins, 771
       balance buffers (gating-2: 1,354); setup +0.472 ns, hold +0.141 ns
   * - route
     - 7,852
     - setup +0.307 ns and hold +0.236 ns after repair at global route, 0 router markers

The project's clock report on the routed database, before the ECO::

    arrival earliest 2.629 ns, mean 2.800 ns, latest 3.149 ns
    PASS insertion delay  3.149 ns, limit 3.500 ns
    PASS skew             0.520 ns, limit 0.600 ns

Gating-2 read 0.715 ns and 3.406 ns at the same point. Both figures now meet release 1.2's
targets (0.578 ns and 3.190 ns) before any ECO. The ECO's swap is meant to lower them
further, as it did on release 1.1, and that was not measured here.
