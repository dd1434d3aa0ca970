gating-1: trial of clock gating and a tree through the gates
============================================================

A trial for the clock power of release 1.2, built from 3922d24 with the changes below held
outside the committed tree until the trial closes. It ran to routing on 4 threads, and
sign-off's power, clocks, crossings and slack checks read the routed database through a copy
of the configuration that points at it. The ECO, fill and the whole sign-off did not run.
The trial's changes went with the machine that ran them before they were committed, so the
RTL and tree of run gating-2 were written again, with this record as the guide.

RTL. Every register group with a load enable of 8 bits or more is clocked through
``rocs_clock_gate``: 114 gates, 7,789 of 9,168 flip-flops behind one, 1,379 free-running.
Each gate's enable includes its domain's synchronized reset and its test enable is the scan
enable. The units with a gate of their own (decoders, BIST engine, predictor screen) fold
their enable into each group gate. The six register arrays have one gate each on their write
port, and their words keep their hold multiplexers. On the locked bench, 15 of 15 runs pass
(the ``bist`` run among them), coverage is 98.8% of lines and 95.6% of branches, and mutants
28 of 30 and 17 of 20. Three control mutants survive that survived no earlier run
(``address_ready`` and ``address_stale`` of the sequencer, ``retire_defer`` of the packer).
The synthesized area fell from 913,795 to 836,561 um2. In the ``power_virus`` run 80% of
flip-flop clock edges are suppressed.

Tree. Each gate is copied once for each leaf of at most 8 registers within 120 um, sits at
its leaf's centre and drives one leaf buffer, sized from ``sg13g2_buf_1`` up until the clock
pin's slew is at most 0.2 ns at the slow corner. The copies take buffer trees for their test
and gate enables. Balance buffers go at the highest node whose whole subtree is early.

Stage budget at the slow corner, global-route estimate:

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay (ns)
   * - pad to tap
     - 1.15 to 1.25
   * - each ``sg13g2_buf_8`` level of the tree builder (6 levels)
     - 0.17 mean (0.12 to 0.31)
   * - ``sg13g2_slgcp_1`` driving one buffer
     - 0.16 (0.14 to 0.19)
   * - gated leaf ``buf_1`` or ``buf_2``
     - 0.17, 0.20 to 0.22
   * - ungated leaf ``buf_1`` or ``buf_2``
     - 0.16 to 0.18, 0.21 to 0.23

A gated branch takes 0.33 to 0.40 ns below its driver and an ungated leaf 0.17 to 0.23 ns,
and the gap of about 0.16 ns is what the trim closes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 tree (full-5)
     - gating-1, routed
   * - tree cells on clk: upper ``buf_8``, leaves, balance ``buf_1``
     - 438, 1,358, 1,778
     - 326, 1,474, 220 (and 1,223 gate copies, 404 enable-tree buffers)
   * - skew, insertion delay (own clock report, extracted)
     - 0.578 ns, 3.190 ns
     - 0.562 ns, 3.396 ns
   * - clock-pin slew, typical corner
     - 75.8 ps
     - 136.3 ps
   * - power virus, total
     - 119.8 mW
     - 81.6 mW
   * - clock network, flip-flops
     - 24.8 mW, 31.2 mW
     - 10.6 mW, 7.8 mW
   * - setup, slow corner (sign-off on the routed database, before ECO)
     - +0.413 ns (final)
     - -1.466 ns on 45 gate-enable pins of the sequencer's window queues, +0.2 ns or more
       elsewhere
   * - hold, fast corner (before ECO)
     - +0.095 ns (final)
     - -0.086 ns on a scan input; in shift -0.244 ns on ``hin_data[8]`` to a host output
       register

Open before a release run: the insertion delay (3.396 ns against 3.190 ns), where 480 of the
583 late pins sit behind balance buffers; the routed enable nets of the copied gates (185 to
256 fF, 3.1 ns slew), which need a repair after the copies are wired; the hold misses; the
survivors above; and the specification's clock tree section.

Tests for the trial RTL. The lockstep takes the gate wrapper and the cell model, the three
planted faults that no longer applied were cut again against the gated packer, and the long
mode passed 3,800 seeds of 200,000 cycles with 11 of 11 faults caught (528 s on 3 jobs). Two
of the three new survivors change the ports, and a short extra bench of the chip fails on
each: the packer's ``retire_defer`` stuck at 1 loses the last deferral of a dwell (1 commit
reported instead of 2), and the sequencer's ``address_stale`` stuck at 1 lets a host write
after the slot into the uplink parity. The third, ``address_ready`` stuck at 1, only loads
the window-match result registers in more cycles, and the assembler takes the result one
cycle after the load in every case, so no port can show it. These benches have not yet run
inside sign-off's own checks.
