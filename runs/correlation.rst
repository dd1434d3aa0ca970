Correlation of the flow's parasitics with sign-off
==================================================

Sign-off extracts the finished database once with the kit's OpenRCX rules, which are the same as
the platform's, after setting the cut resistances of the technology LEF (Cont 22, Via1 to Via4 20,
TopVia1 4 and TopVia2 2.2 ohm). It then writes one SPEF per corner, each with the nominal values
and a capacitance unit of 1.12 pF at the slow corner, 1 pF at the typical corner and 0.88 pF at
the fast corner. Resistance is not scaled. Every mode and corner is timed in a session of its own
with only that corner's Liberty loaded.

Before the change
-----------------

The flow extracted the same database with the same rules, but read one nominal SPEF for both
corners in a single session. Its cut resistances also differed, because the platform's RC file
sets the vias with ``set_layer_rc -via`` and so writes 2 ohm (0.22 ohm on TopVia2) into the
database's cut layers, a tenth of the kit's values, which extraction then uses. On run full-3's
finished database the flow read +0.246 ns for clk at the slow corner where sign-off read
-0.252 ns on the packer's 42 endpoints, and it saw 5 of the 13 slew misses and 1 of the 6
capacitance misses.

The flow also read the constraints before the parasitics. A constraint that measures clock
arrivals, such as the host output budget taken at the mean arrival of clk, then picks its
reference register from arrivals without wires. That moved the host output slack at the typical
corner by 33 ps against sign-off, which reads the parasitics first.

What the flow does now
----------------------

- Every stage that sets the layer RC puts the kit's cut resistances back into the database and
  into the estimates, and scales the estimated wire capacitance of each loaded corner by the
  factors above (``set_layer_rc -corner`` and ``set_wire_rc -corner``). Corners are always named,
  also in single-corner sessions.
- The ECO and the finish stage extract the written database in a session of their own with the
  kit's cut resistances, write the nominal SPEF, derive one copy per loaded corner with the scaled
  ``C_UNIT``, and read each with ``read_spef -corner``. The copies are read before the constraints
  and again after them.
- ``flow/correlate.tcl`` times a database at one corner in one session, every mode in turn, with
  the same parasitics.

Result on run full-3's finished database
----------------------------------------

This is run corr-1 in the run table. The table compares sign-off's figures of run full-3 with the flow's analysis before the change
(both corners in one session, one nominal SPEF, constraints of the mode alone) and with
``flow/correlate.tcl`` now (one corner per session). Mode ``bist`` gives the same figures as
``func`` at every corner in all three analyses. The typical corner was not analysed by the flow
before. Slew and capacitance count pins outside the pads, whose board load is a listed exception.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Figure
     - Sign-off
     - Flow before
     - Flow now
   * - func, slow
     - setup WNS / TNS (ns), failing endpoints
     - -0.252 / -4.037, 42
     - +0.246 for clk, -2.119 / -7.976 and 4 on tx_clk_out
     - -0.252 / -4.037, 42
   * - func, slow
     - hold WNS (ns)
     - 0.206
     - 0.174
     - 0.206
   * - func, slow
     - slew / capacitance misses (worst)
     - 13 (-0.532 ns) / 6 (-41.5 fF)
     - 5 (-0.257 ns) / 1 (-7.2 fF)
     - 13 (-0.532 ns) / 6 (-41.5 fF)
   * - func, typ
     - setup / hold WNS (ns)
     - 2.022 / 0.115
     - not analysed
     - 2.022 / 0.115
   * - func, typ
     - slew / capacitance misses (worst)
     - 1 (-0.081 ns) / 1 (-8.7 fF)
     - not analysed
     - 1 (-0.081 ns) / 1 (-8.7 fF)
   * - func, fast
     - setup / hold WNS (ns)
     - 2.842 / 0.044
     - 2.816 / -3.830 on tx_clk_out, 0.041 for clk
     - 2.842 / 0.044
   * - func, fast
     - slew / capacitance misses
     - 0 / 0
     - 1 / 1
     - 0 / 0
   * - shift, slow
     - setup / hold WNS (ns)
     - 3.775 / 0.206
     - 3.813 / 0.174
     - 3.775 / 0.206
   * - shift, typ
     - setup / hold WNS (ns)
     - 6.090 / 0.115
     - not analysed
     - 6.090 / 0.115
   * - shift, fast
     - setup / hold WNS (ns)
     - 7.248 / 0.044
     - 7.254 / 0.041
     - 7.248 / 0.044

Every figure now equals sign-off's to the picosecond, and the SPEF that the flow writes is
sign-off's apart from its header and the escaping of 917 net names. The aim of 30 ps on WNS is
met with no residual.

Residual in the ECO's own session
---------------------------------

The ECO stage repairs setup at the slow corner and hold at the fast corner, so it keeps both
corners in one session. With the correlated parasitics read the same way, such a session on the
same database reads -0.252 ns setup and +0.206 ns hold for clk at the slow corner, and +2.841 ns
setup and +0.044 ns hold at the fast corner, within 1 ps of the sessions above. The forwarded
transmitter clock is the exception. Its latency mixes the corners there, so tx_clk_out reads
-2.246 ns setup at the slow corner and -3.947 ns hold at the fast corner where sign-off finds
both met. The flow's constraints keep the forwarded clock outputs out of repair for that reason,
and those ports are judged one corner at a time.

ECO stage on run full-3's routed database
-----------------------------------------

This is run eco-5 in the run table. With the correlated parasitics the ECO stage sees on run full-3's routed database what sign-off
saw on the finished one: -0.251 ns on the packer and 15 slew and 7 capacitance misses, where it
read +0.240 ns and 6 and 2 before. Two faults of the stage itself left the electrical misses in
place, besides the parasitics.

- The resizer had no parasitic source in the ECO session (EST-0027), so it took every net that it
  created or changed as bare pins. It then drove a long wire with a weak buffer, as on the BIST
  read enable of u_plan1, which met its limit after routing (0.574 ns at the slow corner) and
  missed it after the ECO (0.945 ns slow, 0.557 ns typical). The stage now sets the placement
  source, so that such nets are estimated from their Steiner trees with the corner's RC.
- The other misses lay on nets that global routing took far round a macro, which the resizer's
  Steiner estimate does not see. The read-address decode of the reply buffers and two decoder
  nets (a nand3_1 or o21ai_1 driving one load 216 to 340 um away) have the delay line between
  driver and load, and no vertical layer crosses it, so their routes run round its west end for
  833 to 962 um. The report queue's data and address nets and the packer's fanout buffer are
  routed at 1.6 to 2.6 times their pin spread. The stage now buffers every net that still misses a limit on
  its extracted wiring after repair, halfway between driver and loads.

None of these nets was a clock or held by the flow. The table gives the ECO stage's own figures
(func mode, both corners in one session) before and after, and ``flow/correlate.tcl`` confirms the
figures after the ECO one corner at a time, with no slew or capacitance miss at the typical corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed database
     - After the ECO
   * - setup WNS / TNS, slow (ns)
     - -0.251 / -3.875
     - +0.166 / 0
   * - setup WNS, fast (ns)
     - +2.826
     - +2.828
   * - hold WNS, slow / fast (ns)
     - -0.048 / -0.092
     - +0.240 / +0.047
   * - slew misses, slow (worst)
     - 15 (-0.53 ns)
     - 2 pins of one net (-0.005 ns)
   * - capacitance misses, slow (worst)
     - 7 (-60 fF)
     - 0

The ECO added 61 buffers and resized 4 cells in design repair, added 11 buffers on detoured nets,
sized up 13 cells for setup and added 129 hold buffers. 244 cells were new or changed and 247 nets
were rerouted, in 2,900 s on four threads. Sizing alone closed the packer's endpoints on the
correlated parasitics. The packer is being restructured, so +0.166 ns is the baseline for that
work. It has not been through sign-off.

The one slew miss left is a decoder net whose new buffer was legalised on the far side of the delay
line from its driver, so the o21ai_1 still drives the detour (2.510 ns against 2.507 ns). The fanout misses that the ECO's report
lists count antenna diodes, and every driver has at most 8 loads without them.

Routing guards
--------------

The ECO and route stages now stop with an error after their last detailed route if the router
reports a marker or if any signal net's wiring does not join all of its pins. The connectivity
check traces every net from its wire shapes, vias and pin shapes and takes 20 to 30 s at this
size. On run full-3's ECO database it reports clock_trunk_1_net alone (clock_trunk_1/X apart from
the rest), which sign-off found open, and on the routed database it reports nothing. A copy of the
routed database with one 17.6 um segment taken out of adc_sum_in[9] fails the check with that net
named. The ECO stage run on that copy stopped earlier, with exit status 1, in its first detailed
route (DRT-0206, checkConnectivity on adc_sum_in[9]), because the router checks wiring that it
did not route itself.
The trunk open of run full-3 was left by the router in its own route and passed that check.

Not checked
-----------

The scaled estimates before routing (placement, clock tree and global route) were not compared
with extraction on a routed run. The next whole run will show how far the global-route slack
moves from the extracted one. Sign-off was not run on the ECO database above, and the fill and
finish stages were not run on it.
