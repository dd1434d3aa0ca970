full-16: the antenna ECO on run full-15's routed database
=========================================================

Run full-15's GDS antenna check failed one SRAM input pin, ``B_ADDR[1]`` of the report queue
(209.4 on Metal4 against 200), whose route reached its diode only through Metal5. Commit
815f48d adds the antenna ECO stage (``flow/antenna_eco.tcl``, between the ECO stage and the
final stage): for each SRAM pin that ``flow/antenna_eco.txt`` lists, a diode in the place of
the decap cell nearest straight out from the pin (within 4 um of its x and 30 rows of the
first row beyond the macro's halo), the pin's net routed again, and the router's antenna
rounds and routing guards as in the ECO stage. The list holds that one pin.

A clone of the working checkout in ``/work/ae``, beside it, was given the stage's files
(committed unchanged as 815f48d, to which the clone was then brought), and run full-15's
build folder up to its ECO database was copied in with its dates, so that ``make gds`` ran
only the antenna ECO stage, the final stage and the GDS (8 threads). Four tries of the stage
ended before routing: twice the legalizer pushed the new diode 40 um from where it was put,
beside full-15's own (the first try had no decap search, the second found no decap cell
within 3 um and six rows); then a coordinate read from a decap cell after it was destroyed
put the diode 1,540 um off, once through the legalizer and once failing the placement
check. The fifth, with the diode set on the decap's place and no legalizer, is this run.
``make signoff RUN_NAME=full-16`` ran from 06:22, with
``make antenna_gds`` beside it (5 threads); the clone was brought to ee5a461, which changes
only the ``antenna_gds`` target, before the own checks began.

Verdict: SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels, faults and record not
applicable. ``make signoff`` ended with no failed step: every own check passed with every bad
case refused, the GDS antenna check found no gate over the kit's limits, and one target of
the README's table, the skew of clk, is missed (below).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result (flow's own reports)
   * - antenna ECO
     - 935
     - ``ANTENNA_ECO_0`` in the place of ``DECAP_24269`` at (1901.76, 1047.06) um, 105 um
       above the pin and 1.8 um east of it; the net now reaches full-15's diode on Metal3
       and the new one through its own via stack; one antenna round found 0 nets; the clock
       trunk net ``clock_trunk_1_net`` was left open by the incremental route and routed
       again; 0 router violations, no open net
   * - final, stream, seal ring and fill
     - 80, 8, 5, 14, 343, 194
     - clk setup +0.462 ns and hold +0.148 ns (slow) on the flow's extracted view, as in run
       full-15

Sign-off
--------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  placement    3 of 3 items passed, 53 s
    PASS  antenna      1 of 1 items passed, 70 s
    PASS  bench        15 of 15 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 96 s
    PASS  crossings    13 of 13 items passed, 123 s
    PASS  coverage     3 of 3 items passed, 149 s
    PASS  parasitics   3 of 3 items passed, 395 s
    PASS  electrical   28 of 28 items passed, 421 s
    PASS  grid         11 of 11 items passed, 430 s
    PASS  corners      15 of 15 items passed, 438 s
    PASS  slack        63 of 63 items passed, 438 s
    PASS  rtl          6 of 6 items passed, 809 s
    PASS  routing      6 of 6 items passed, 962 s
    PASS  exceptions   3 of 3 items passed, 1240 s
    PASS  constrained  26 of 26 items passed, 1240 s
    PASS  clocks       42 of 42 items passed, 1240 s
    PASS  sdc          32 of 32 items passed, 1241 s
    PASS  power        6 of 6 items passed, 1270 s
    PASS  ir           2 of 2 items passed, 2690 s
    PASS  lvs          25 of 25 items passed, 3342 s
    PASS  macros       23 of 23 items passed, 3408 s
    PASS  gatesim      18 of 18 items passed, 3508 s
    PASS  mutants      2 of 2 items passed, 3940 s
    PASS  drc          3 of 3 items passed, 5459 s
    N/A   levels       no macro is a hardened block with a gds a
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.c
    SIGNOFF PASS rocs_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures: setup +0.462 ns (slow corner, func and bist), hold +0.100 ns, 84.384 mW at the power
virus (memories 52.64, clock 16.08, pads 9.71, sequential 5.17, combinational 0.78 mW),
static drop 0.449% (5.39 mV) on VDD and 0.571% (6.85 mV) on VSS, 0 DRC violations, 46,493
synthesis cells, 66,351 placed cells. Mutants: 86.7% of all and 85.0% of control on the
locked bench alone, with run full-14's four survivors (7, 11, 93, 107). Setup, hold, power
and drop are run full-15's to within 0.000001 ns, 0.001 mW and 0.01 mV: the ECO changed one
net and one cell.

GDS antenna check
-----------------

``make antenna_gds`` (1,956 s on 5 threads beside sign-off; ``make signoff`` then found the
result standing for the same GDS and script):

::

    # 31 rule categories read; 0 markers on 0 gates
    PASS: 0 gates over the kit's antenna limits

Own checks
----------

``make signoff`` ran these on the final database after sign-off:

- clock report: insertion delay 3.044 ns, skew 0.592 ns (earliest 2.451 ns at the host
  output registers, latest 3.044 ns at the report queue's ``B_CLK``), against the script's
  limits of 3.5 and 0.6 ns (the requirements'); the README's table holds release 1.1's 3.190
  and 0.578 ns, and the skew misses that target by 0.014 ns. Run full-14 read 3.005 and
  0.547 ns, with its latest pin also at ``B_CLK`` (3.005 ns). Both of the report queue's
  clock pins now carry an antenna diode; that the diode and its wire make the difference
  is reasoning, not a measurement
- gate hold: 179 gates of clk, worst gated hold 0.100 ns in func, shift and bist at the fast
  corner; 35 gates of hin_clk, worst 0.109 ns
- floorplan check passed; scan shift through 8 chains (0 of 1,473 bits wrong in flush and
  unload), and the cut chain refused; four-state check passed
- IR maps at 1.25 times: 6.74 mV (0.561%) on VDD and 8.56 mV (0.714%) on VSS at the power
  virus, the workload's own estimate 5.90 mV (0.492%) and 7.37 mV (0.614%) at 44.5 mW; the
  own analysis of the power virus 6.09 mV (0.507%) and 7.54 mV (0.629%) at 1.25 times;
  ``make ir_hotspots``: at most 0.405% (VDD) and 0.368% (VSS) in the decoders' own cells,
  0.432% and 0.386% at the clock trunk and tap stages, 0.546% and 0.709% in the packer's own
  cells
- ``make macro_diodes``: 1,966 SRAM input pins with a diode on their net at most 136.0 um
  away, 583 gates with one at most 69.5 um away; limits of 0.1 um refused
- ``make antenna_gds_cases``: the layout with a diode on Metal1 passed, and both gates of the
  bad layout were refused at Metal4

Run full-14 against this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - full-14 (23336c6 layout)
     - full-16 (main)
   * - setup, slow corner (sign-off)
     - +0.715 ns
     - +0.462 ns
   * - hold (sign-off)
     - +0.096 ns
     - +0.100 ns
   * - power at the power virus
     - 84.344 mW
     - 84.384 mW
   * - IR at the power virus, VDD and VSS
     - 0.44%, 0.57%
     - 0.449%, 0.571%
   * - skew and insertion delay of clk (own script)
     - 0.547, 3.005 ns
     - 0.592, 3.044 ns
   * - SRAM pins over the kit's antenna limit (GDS antenna check)
     - 2 (236 and 220 on Metal4)
     - 0

The setup slack fell from +0.715 to +0.462 ns between runs full-14 and full-15, which share
everything up to global route; the paths were not read, so whether the diodes or the routing
that followed them cost it is not known.
