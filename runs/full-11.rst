full-11: the gated design with the transmitter registers sized
===============================================================

Commit 70b50e3 (run full-10's commit with the ECO's first round giving the four transmitter
data registers ``sg13g2_sdfrbpq_2``) was cloned into ``/work/full11`` beside the working
checkout, with an empty build folder, and ``make signoff RUN_NAME=full-11`` ran on 8 threads,
followed by ``make handoff`` (4 threads), ``make pinout RUN=full-11`` and ``make pin_timing
RUN=full-11 COMMIT=70b50e3``. Run full-10's sign-off, the release 1.1 rebuild and CI shared the
machine during its route and sign-off, so its times are long.

Verdict: SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels, faults and record not
applicable. The lock check passed (3 of 3). Every own check of ``make signoff`` passed, and
each bad case was refused.

The machine that made this run was replaced before its figures were committed. Its build
folder went with it; what this record gives was read from sign-off's report and the own
checks' reports on that machine, and ``runs/signoff.csv``, ``doc/pin_timing.rst`` and
``doc/pinout.rst`` as the run wrote them were kept. Sign-off's own lines are not quoted
here for that reason. Run full-12 rebuilt the same design from a later commit
(``full-12.rst``).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result (flow's own reports)
   * - synthesis to placement
     - 51, 7, 2, 5, 301
     - 50.8% starting utilization
   * - clock tree
     - 333
     - as in run full-10 (the tree stage's inputs are the same)
   * - route
     - 4,225
     - 0 router violations
   * - ECO
     - 1,947
     - round 1: 11 clock buffers upsized, the four transmitter data registers to
       ``sg13g2_sdfrbpq_2``, 31 buffers in 62 nets, 4 nets split, 38 hold buffers, 102 nets
       rerouted; round 2: setup +0.420 ns, hold +0.075 ns
   * - final, stream, seal ring and fill
     - 85, 10, 7, 16, 414, 350
     -

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run full-11
   * - setup slack (slow corner, func and bist)
     - +0.418 ns
   * - hold slack (every mode and corner)
     - +0.0753 ns
   * - power at the power virus
     - 83.734 mW: clock network 15.46, sequential 5.14, combinational 0.78, pads 9.71,
       memories 52.64
   * - static IR drop
     - VDD 6.14 mV (0.512%), VSS 5.33 mV (0.444%) at 83.7 mW
   * - synthesis cells, cell area, wire
     - 46,351; 1,115,680 um2; 3,505,560 um
   * - timed endpoints, excepted endpoints
     - 93,783; 17,348
   * - mutants
     - 86.7% of all, 90.0% of control, on the locked bench (the gating bench joined
       sign-off's draw as an extra bench at c8dd725, after this commit)
   * - gate simulation
     - 18 of 18
   * - LVS, DRC
     - 25 of 25, 3 of 3

Times of the longer checks after the start of sign-off: rtl 995 s (from its first reading),
routing 1,348 s, lvs 2,589 s, power 2,841 s, ir 3,889 s, gatesim 3,973 s, mutants 4,210 s,
drc 4,332 s.

Own checks
----------

- clock report: insertion delay 2.996 ns, skew 0.467 ns
- gate hold: worst gated hold 0.075 ns in func, shift and bist at the fast corner; the bad
  limit was refused with 1,077 misses
- floorplan, scan shift (8 chains, 0 bits wrong; the cut chain refused), four-state check
- IR maps: sign-off's pin voltages at 1.25 times 83.7 mW, 7.68 mV (0.640%) on VDD and 6.66
  mV (0.555%) on VSS; the workload's own estimate at 1.25 times 43.8 mW, 5.83 mV (0.486%)
  and 5.63 mV (0.469%); the own analysis of the power virus at 47.1 mW
- transmitter outputs: setup 0.440, 0.418, 0.727 and 0.701 ns for tx_data[0] to [3] (slow),
  hold 0.574, 0.568, 0.456 and 0.464 ns (fast)
- host output window: valid 7.01, 8.01 and 8.56 ns before ``hout_clk`` and held 1.40, 0.69
  and 0.34 ns after it at the slow, typical and fast corners

Finished utilization is 56.8%.

Clock tree by level (``make clock_levels``)
-------------------------------------------

5,989 clock cells: 2,393 gate cells, 771 balance buffers, leaf buffers 1,370
``sg13g2_buf_1``, 967 ``sg13g2_buf_2`` and 57 ``sg13g2_buf_4``, 417 ``sg13g2_buf_8``, 11
``sg13g2_buf_16`` and 3 trunk cells. Sinks: 7,149 clock pins at level 11 with no balance
buffer in their path, 1,285 with one, 5 with two, 17 at level 10 and 2 at level 2. The
worst leaf slew is 0.190 ns at the slow corner.

Power by unit
-------------

From sign-off's instance table by ``scripts/power_units.py`` (mW; release 1.1 from run
rebuild-1.1):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Run full-11
   * - clock tree at the top level
     - 24.31
     - 11.45
   * - ``u_packer``
     - 13.10
     - 3.45
   * - pads
     - 9.71
     - 9.72
   * - ``u_hostif``
     - 8.40
     - 2.47
   * - decoders (three)
     - 6.94
     - 2.21
   * - ``u_sequencer``
     - 2.81
     - 0.64
   * - ``u_delay_line``
     - 0.81
     - 0.80
   * - ``u_sfe``
     - 0.63
     - 0.33
   * - ``u_predictor``
     - 0.30
     - 0.20
   * - ``u_mbist``
     - 0.05
     - 0.21
   * - other units and top-level cells
     - 0.52
     - 0.50
   * - sum of the instance table
     - 67.58
     - 31.97

By class: flip-flops 31.30 to 5.20, clock buffers 21.59 to 10.81, clock gates 0.02 to 4.64,
combinational cells 4.10 to 0.74.
