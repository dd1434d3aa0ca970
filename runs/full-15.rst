full-15: antenna diodes at the SRAMs
====================================

Run full-14's GDS broke the kit's cumulative antenna rule on two SRAM input nets that
``check_antennas``, and so sign-off's antenna check, passed: ``A_BIST_ADDR[6]`` of reply
buffer 2 (236 on Metal4) and ``B_ADDR[0]`` of the report queue (220 on Metal4), against the
kit's limit of 200. The router's check reads each SRAM through its LEF abstract and leaves
out the metal inside it, and the kit's own antenna deck counts a gate as protected once any
diffusion joins its net, through whatever metal. Two commits answer it:

- d7710ae, the GDS antenna check (``scripts/antenna_gds.py``, ``make antenna_gds``): the
  kit's antenna deck changed at run time so that a diode or driver protects a gate only from
  the level whose metal joins it, run on the whole GDS with the SRAMs' and pads' insides.
  Its test layouts (``make antenna_gds_cases``, in CI) pass with a diode joined on Metal1
  and fail at Metal4 with no diode and with a diode joined only on Metal5, which the kit's
  own deck passes.
- 43af697, the flow: an antenna diode beside each SRAM input pin and beside each gate that an
  SRAM output drives (``flow/macro_diodes.tcl``), placed once the repair at global route
  has settled the nets and routed before detailed routing, and again in each ECO round for
  the pins and gates that the round left without one. ``make macro_diodes`` checks the final
  database for them.

The machine was new, with an empty build folder. The run was made in the working checkout
on 8 threads: synthesis to the clock tree at 02:31 from files whose content is 03f16cf's
(which 43af697 does not change), then ``make gds`` from the route stage with 43af697's flow.
The route stage was started three times in its first minutes; the first two were stopped:
with the diodes placed before global route, the repair at global route buffered the SRAMs'
shared BIST inputs and left many of their pins without a diode on their net, and with the second
version one diode served every pin of one SRAM on the same net. Both are described in the
comments of ``flow/macro_diodes.tcl``, and the third start is this run. ``make signoff
RUN_NAME=full-15`` then ran at 43af697 from 04:52, with ``make antenna_gds`` beside it (6
threads).

Verdict: SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels, faults and record not
applicable. The GDS antenna check failed on one net (below). The own checks after sign-off
did not run on this database: while sign-off ran, the antenna ECO stage (815f48d) was added
to the working checkout's Makefile, and the first own-check target began to rebuild the
database through it, so ``make signoff`` was stopped. Run full-16 carries the own checks.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result (flow's own reports)
   * - synthesis, floorplan, scan, grid, placement, clock tree
     - 36, 4, 1, 4, 143, 201
     - the same as run full-14's up to global route: setup -1.179 ns before the repair at
       global route and +0.201 ns after it, 276 hold buffers
   * - route
     - 2,304
     - 2,554 SRAM diodes after the repair (1,966 beside SRAM input pins, 588 beside gates that
       SRAM outputs drive), legalized at most 102 um from where they were put; setup +0.201
       ns and hold +0.092 ns with them, global route with no overflow; antenna rounds found
       20, 3 and 0 nets; 0 router violations
   * - ECO
     - 4,555
     - before it, setup +0.619 ns and hold -0.013 ns on the extracted wiring; round 1: 13
       clock buffers upsized, the 4 transmit registers given drive 2, 5 nets split, 53 hold
       buffers, 28 new SRAM diodes, 210 nets rerouted; round 2: setup -0.119 ns, hold +0.087
       ns, 8 hold buffers, 10 diodes, 17 nets rerouted; round 3: setup -0.410 ns (a scan
       enable pin of the SFE, free in the flow's view), hold +0.099 ns, 2 cells resized, 1
       hold buffer, 5 diodes, 8 nets rerouted; after it, clk setup +0.418 ns and hold +0.100
       ns (fast)
   * - final, stream, seal ring and fill
     - 89, 10, 6, 19, 379, 231
     -

``make macro_diodes`` on the final database: 1,966 SRAM input pins with a diode on their net
at most 136.0 um away (``A_BIST_DIN[28]`` of reply buffer 2), 583 gates driven by SRAM
outputs with one at most 69.5 um away, against the flow's reach of 250 and 100 um; the
limits of 0.1 um were refused.

Sign-off
--------

Every check passed, as in run full-14, with these figures: setup +0.462 ns (slow corner,
func and bist), hold +0.100 ns, power 84.383 mW (memories 52.64, clock 16.08, pads 9.71,
sequential 5.17, combinational 0.78 mW), static drop 0.449% on VDD and 0.571% on VSS at the
power virus, 0 DRC violations, LVS clean, mutants 86.7% of all and 85.0% of control on the
locked bench alone (the same four survivors as run full-14). Sign-off's antenna check read 0
nets, and its note lists the pad inputs that it does not check.

GDS antenna check
-----------------

``make antenna_gds`` (2,081 s on 6 threads beside sign-off) read 31 rule categories and
failed one SRAM input pin, two gates of one transistor pair inside the report queue's SRAM
at (1902.4, 901) um:

::

    Ant.b_Metal4: ... ratio 209.4, highest 209.4; 4 rules: Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
    FAIL: 2 gates over the kit's antenna limits

The gates belong to ``B_ADDR[1]`` of ``u_core/u_report_queue/u_macro`` (net
``u_core/u_report_queue/net18612``): the check's Metal3 and Metal4 ratios (4.22 and 147.40)
equal ``check_antennas -verbose`` on that net. Its Metal2 ratio of 56.8 is nearly all the
SRAM's own wiring, which ``check_antennas`` leaves out (1.30 there), so the router's check
read 152.9 against 200 and passed the net. The net's diode sits 27 um west of the pin in the
first row above the macro, and the router joined it only through Metal5, so the pin's Metal4
trunk (147 um) met no diffusion on Metal4 or below. The two faults of run full-14 are gone
(``B_ADDR[0]`` of the report queue now reaches its diode on Metal4). ``repair_antennas
-ratio_margin 45`` on this run's ECO database, after an incremental global route, found no
violation, so it offers no cure here; run full-16 adds the antenna ECO stage for this pin.
