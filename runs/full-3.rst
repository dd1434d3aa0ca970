full-3: whole sign-off run with the ECO stage and the new fill
==============================================================

The repository was cloned at fa86e22 into an empty build folder and ``make signoff`` ran on
8 threads. Against run full-2 it brought the synthesis that keeps register names (arrays
mapped early, no state recoding), the scan-enable tree, the rebalanced clock tree, the ECO
stage on the routed database and the front-end fill that keeps off every cell. The run was
stopped once, at the start of the ECO stage, moved to 1bee3cf (the metal fill top-up and the
pending list of run full-2) and resumed; the inputs of every stage before the ECO were the
same at both commits, so nothing earlier was rebuilt.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result (flow's own reports, slow corner)
   * - synthesis
     - 91
     - 56,857 cells (51,699 without buffers and ties)
   * - placement, stitching, scan-enable tree
     - 208
     - 55.4% utilization, eight chains, 8,838 of 8,840 flops
   * - clock tree
     - 295
     - setup +0.309 ns, hold +0.148 ns (placement parasitics)
   * - route
     - 2,712
     - setup +0.249 ns, hold +0.230 ns at global route after repair; 0 router violations
   * - ECO
     - 1,212
     - 161 hold and 40 repair buffers, 203 cells changed, 197 nets rerouted; setup +0.246 ns, hold +0.174 ns (slow) and +0.041 ns (fast) on the platform's extraction
   * - fill
     - 14, 338 and 217
     - front-end fill, the kit's metal fill, the metal top-up

Sign-off
--------

Sign-off's verdict was SIGNOFF FAIL: 22 groups passed, electrical was open, and routing, drc,
lvs, parasitics, slack and clocks failed. The crossings and rtl checks pass for the first time.
The groups that failed:

- slack: setup -0.252 ns at the slow corner on 42 endpoints of the packer::

      fail setup/func/slow_1p08V_125C: -0.25194 ns (at least 0), u_core/u_packer/slot[2]_reg/Q
      to u_core/u_packer/reply_first[14]_reg/D; 42 of 18570 endpoints miss, by 4.037 ns in all

  The ECO stage read +0.246 ns on the same database. It extracts with the platform's rules at
  their nominal values, and sign-off takes the kit's rules with the capacitance scaled by 1.12
  at the slow corner, so the ECO stage did not see these paths at all. Hold, the host and
  transmitter port budgets and shift mode all passed.
- routing, parasitics and lvs: the clock trunk net between the second and third trunk buffers
  came out open::

      fail opens: 1 of 67809 signal nets open: clock_trunk_1_net (clock_trunk_2/A on Metal1 at
      1247.810 1899.245 um does not reach clock_trunk_1/X)
      fail rules/Min_Area/Metal5: 1 in build/rocs_chip/signoff/routing/violations.txt:
      clock_trunk_1_net at 1550.880 2303.280 um

  The net was whole after the route stage and neither trunk buffer changed in the ECO, so the
  ECO stage did not mark it for rerouting. Its incremental detailed route ripped up part of the
  trunk, which carries a double-width rule, and left it in two pieces without a marker of its
  own. LVS finds the same open and nothing else.
- electrical: 13 slew and 6 capacitance misses at the slow corner (worst 3.04 ns at a decoder's
  pulse history, 341.5 fF), one slew miss at the typical corner on an SRAM BIST read enable.
- clocks and slack also failed on two pending rows with nothing under them (hold and clock
  slew), which this run closed.
- drc: one marker in 4,005 s, the minimum area of the trunk net's Metal5 stub::

      fail rule/M5.d: 1 of 'Min. Metal5 area (um2) = 0.144' at (1550.88, 2303.28) in rocs_chip

  The front-end fill, the kit's metal fill and the top-up pass every other rule of the deck,
  density included.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-2
     - full-3
   * - setup slack, func, slow
     - -0.516 ns (hout)
     - -0.252 ns (packer)
   * - hold slack
     - -0.095 ns, 7 pins
     - met
   * - output setup hout / output hold tx_data
     - -0.516 / -0.072 ns
     - met / met
   * - clock slew at typical
     - 342.1 ps, 17 pins
     - met
   * - clock skew / insertion (own script)
     - 0.746 / 2.970 ns
     - 0.504 / 2.849 ns
   * - rtl comparison
     - 788 registers differ
     - passes (2 points rest on random runs)
   * - crossings
     - 3 failures
     - passes
   * - LVS
     - clean
     - one open (trunk)
   * - static drop at sign-off's power, VDD / VSS
     - 0.797% / 0.522%
     - 0.652% / 0.539%

Own checks
----------

make signoff ran the project's own checks after sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/clock_report.tcl``
     - insertion delay 2.849 ns (limit 3.5), skew 0.504 ns (limit 0.6), both met; a limit of 1.0 ns is refused
   * - ``scripts/check_floorplan.tcl``
     - passes; the rotated-macro case is refused
   * - ``scripts/scan_shift.py``
     - SCAN SHIFT PASS through all eight chains; the cut case is refused (only chain 2 broken)
   * - ``scripts/xcheck.py``
     - XCHECK PASS, 0 cycles with an unknown output; the case without the hout_valid reset is refused (27 cycles)
   * - ``scripts/host_output_pin_timing.tcl``
     - -2.218 ns against the clk pin (review case S1), a listed miss
   * - ``scripts/ir_map.py``
     - 0.816% (VDD) and 0.674% (VSS) at 1.25 times power-virus power, from sign-off's pin voltages
   * - ``scripts/ir_workload.tcl``
     - estimate: 55.5 mW of workload, 1.095% (VDD) and 0.838% (VSS) at 1.25 times that, 8,915 of 8,917 registers annotated

The make target ends with an error because sign-off and the host output check fail.

After the run
-------------

Two attempts at a second ECO round on this run's ECO database, reading sign-off's parasitics
instead of the platform's extraction, stopped in detailed routing with DRT-0206
(checkConnectivity), most likely because the trunk net was already open in their input. They
also showed that sign-off's parasitic files lose the gated clock nets, whose names hold the
hierarchy divider (1,001 STA-1650 warnings), so hold cannot be judged on them.

Run eco-4 then repeated the ECO stage on this run's routed database, with the trunk nets
routed again from scratch at its end and a setup margin of 0.55 ns in place of 0.15 ns, and
sign-off's timing, electrical, clocks, parasitics and routing groups ran on its finished
database (no fill, no decks):

.. list-table::
   :header-rows: 1

   * - Item
     - full-3
     - eco-4
   * - routing opens and rules
     - clock_trunk_1_net open, one Min_Area marker
     - none
   * - parasitics
     - partial on clock_trunk_1_net
     - passes
   * - setup, func, slow
     - -0.252 ns, 42 endpoints
     - -0.284 ns, 46 endpoints
   * - slew / capacitance, slow
     - 13 / 6 pins
     - 13 / 5 pins

The larger margin repaired 59 endpoints on the platform's extraction and gained nothing at
sign-off: the packer's path from slot through the window compare into reply_first is longer
than sizing can recover, so it needs a change of structure. The trunk rerouting went into the
ECO stage (commit after 93eb985); the margin stayed at 0.15 ns.
