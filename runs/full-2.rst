full-2: first whole sign-off run from a clean checkout
=====================================================

The repository was cloned at 272f228 (RTL with the new transmitter reset delay, flow files as
committed after run full-1) into an empty build folder, and ``make signoff`` was started at
low priority beside other work on 8 threads.

The route stage stopped before detailed routing::

    DECAP_99999 (sg13g2_decap_8) overlaps DECAP_160736 (sg13g2_decap_8)
    u_core/u_target_lo/u_macro (RM_IHPSG13_1P_1024x64_c2_bm_bist) overlaps DECAP_90801 (sg13g2_decap_8)
    [ERROR DPL-0033] detailed placement checks failed.

Rows on either side of a macro share their height, and decap insertion took the cells of all
of them as the occupied spans of each row, so decap went across the macros and over the decap
of the next row. The spans are now taken inside the row alone (1fdc357). The clone was moved
to 1fdc357 and ``make signoff`` resumed from the route stage, since no earlier input had
changed. Every later stage and the whole sign-off run ran without a stop.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synthesis
     - 90
     - 56,680 cells
   * - placement and stitching
     - 194
     - eight chains, 8,850 of 8,852 flops
   * - clock tree
     - 143
     -
   * - route (global, detailed, three antenna rounds)
     - 3,723
     - setup -0.454 ns and hold +0.151 ns at global route after repair (flow estimate)
   * - fill
     - 228 and 386
     - front-end fill (5 um tiles), then the kit's metal fill
   * - sign-off
     - about 4,600
     - drc was the longest check (4,580 s)

Sign-off's verdict was SIGNOFF FAIL: 21 groups passed, and crossings, lvs, slack and record
failed, with rtl, routing, drc, clocks and electrical open on the pending list. The failures
are of three kinds:

- Pending rows that no longer fail: every LVS item of the layout passed (25 of 27 items, the
  other two being those rows), shift setup passed, and the record was written for the first time. Sign-off fails a row with
  nothing under it, so these rows were removed.
- crossings: the transmitter reset delay's history OR lies between the two synchronizer
  stages, which the reset scheme refuses unless it is listed under gated_by; the chain-end
  entry named a flop of run full-1 that this layout does not end on.
- rtl: 788 registers still differ, from memory widening and state recoding in synthesis
  (fixed in 8cf1823 after this run was cloned).

.. list-table::
   :header-rows: 1

   * - Figure
     - full-1
     - full-2
   * - setup slack, func, slow (sign-off)
     - -0.482 ns (hout)
     - -0.516 ns (hout)
   * - hold slack (sign-off)
     - -0.422 ns, 27 pins
     - -0.095 ns, 7 pins
   * - output hold on tx_data
     - -0.761 ns
     - -0.072 ns (fast)
   * - shift setup
     - -0.320 ns
     - met
   * - clock skew / insertion (own script)
     - 0.779 / 3.031 ns
     - 0.746 / 2.970 ns
   * - clock slew at typical
     - 286.6 ps, 13 pins
     - 342.1 ps, 17 pins
   * - LVS
     - 2,076 shorts, 7,674 devices
     - clean
   * - DRC (sign-off)
     - no verdict
     - AFil.c1 342, AFil.g 1 (global Activ), GFil.d 1,029, M2Fil.c 1,028, M2Fil.h to M5Fil.h 11, 7, 7, 8
   * - power, static drop (sign-off)
     - 110.9 mW, 0.871%
     - 109.4 mW, 0.797% (9.57 mV)
   * - host outputs against the clk pin (own script)
     - -2.997 ns
     - -2.856 ns

The DRC markers come from the committed fill script of that time, whose Activ and GatPoly
tiles and Metal2 plates were laid without spacing to the seal ring and to the kit's fill.
The fill that followed (b2e14b3) passed LVS and the kit's AFil and GFil rules on run full-1's
database, and left the local metal densities (M2Fil.h to M5Fil.h) open.

Not run on this layout: the workload's IR maps (scripts/ir_workload.tcl came after the clone).
