Runs
====

Each row is one run that decided something. Timing is at the slow corner (1.08 V, 125 C)
with 5% derate and 300 ps setup uncertainty, in mode ``func``; from full-1 on, WNS and hold are sign-off's
(slack at any endpoint, ports included), and TNS is the flow's for full-1 and full-2 and
sign-off's from full-3 on. Area is standard-cell area
without the SRAMs. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 10 10 10 10 8 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - place-1
     - fc180b3
     - detailed placement, ideal clocks
     - -0.463
     - -4.04
     - -0.64
     - -
     - -
     - 0.926
   * - place-2
     - 9567bfe
     - detailed placement, ideal clocks
     - +0.365
     - 0
     - -0.66
     - -
     - -
     - 0.86
   * - full-1
     - 9567bfe (RTL)
     - sealed and filled GDS, sign-off by groups
     - -0.482
     - -1.70
     - -0.761
     - 0
     - 0 (router)
     - 1.110
   * - full-2
     - 1fdc357
     - whole ``make signoff`` from a clean checkout
     - -0.516
     - -1.06
     - -0.095
     - 0
     - 0 (router); 2,433 deck markers
     - 1.102
   * - full-3
     - fa86e22, 1bee3cf
     - whole ``make signoff`` with the ECO stage
     - -0.252
     - -4.04
     - +0.044
     - 0
     - 0 (router); 1 deck marker
     - 1.110
   * - eco-4
     - 050fe93 (ECO stage)
     - ECO on full-3's routed database, sign-off timing and routing groups
     - -0.284
     - -5.43
     - met
     - 0
     - 0 (router)
     - -

   * - tree-5
     - ed11b51, packer of 92dba1e
     - new pad ring and forwarded ``hout_clk``, through detailed routing (flow's figures)
     - +0.118 (global route)
     - 0
     - +0.109
     - 0
     - 0 (router)
     - -
   * - corr-1
     - 24dd098 (``flow/correlate.tcl``)
     - full-3's final database timed with the flow's parasitics, one corner a session
     - -0.252
     - -4.04
     - +0.044
     - -
     - -
     - -
   * - eco-5
     - 24dd098 (ECO stage)
     - ECO on full-3's routed database with the correlated parasitics (flow's figures)
     - +0.166
     - 0
     - +0.047
     - 0
     - 0 (router)
     - -
   * - full-4
     - 24dd098
     - whole ``make signoff``, ``make handoff`` and ``make pinout`` from a clean checkout
     - +0.413
     - 0
     - +0.048
     - 0
     - 0 (router); 0 deck markers
     - 1.177
   * - cross-5
     - 2c65bfb (configuration)
     - sign-off's crossings check on full-4's database
     - -
     - -
     - -
     - -
     - -
     - -
   * - gatesim-5
     - de2c580 (bench)
     - sign-off's bench and gate simulation on full-4's netlists
     - -
     - -
     - -
     - -
     - -
     - -
   * - eco-6
     - 03b62d7 (ECO stage)
     - ECO stage on full-4's ECO database, flow's figures
     - +0.229
     - 0
     - +0.095
     - 0
     - 0 (router)
     - -
   * - full-5
     - 00377b6
     - release 1.0: whole ``make signoff``, ``make handoff`` and ``make pinout`` from a clean
       checkout; SIGNOFF OPEN on the ``tool:`` row alone
     - +0.413
     - 0
     - +0.095
     - 0
     - 0 (router); 0 deck markers
     - 1.178
   * - cmp-1
     - 00377b6 (full-5's database)
     - sign-off's comparison with the RTL alone, 207 s, two points on random runs
     - -
     - -
     - -
     - -
     - -
     - -
   * - cmp-2
     - 00377b6 (full-5's database)
     - the same comparison beside the gate simulation and mutants, 895 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - cmp-3
     - 3840e72
     - placement; the comparison proved every point in 52 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - full-6
     - 3840e72
     - whole ``make signoff`` from a clean checkout, stopped in sign-off on the ECO's setup
       miss (hold is the ECO stage's own figure)
     - -0.424
     - -1.00
     - +0.090
     - 0
     - 0 (router)
     - -
   * - gating-1
     - 3922d24 and the clock-gating trial (not committed)
     - route, 4 threads; sign-off power, clocks and slack on the routed database, before ECO
     - -1.466
     - -
     - -0.086
     - 0
     - 0 (router)
     - -
   * - full-7
     - 4cb1cf2
     - whole ``make signoff`` from full-6's route; stopped by a machine shutdown during DRC,
       no reports kept (ECO's figures)
     - +0.326
     - -
     - +0.088
     - 0
     - -
     - -
   * - full-8
     - 4cb1cf2
     - release 1.1: whole ``make signoff``, ``make handoff``, ``make pinout`` and ``make
       pin_timing`` from a clean clone; DRC still running when this was written; own clock report fails skew (0.711 ns)
     - +0.185 (ECO)
     - 0
     - +0.088 (ECO)
     - 0
     - 0 (router); deck running
     - -
   * - gating-2
     - 6869f2d
     - clock gating and the tree through the gates: route, 4 threads; sign-off power, clocks
       and slack on the routed database, before ECO
     - -0.169
     - -
     - -0.053
     - 0
     - 0 (router)
     - -
   * - full-9
     - b40fcd0
     - release 1.1: whole ``make signoff``, ``make handoff``, ``make pinout`` and ``make
       pin_timing`` from a clean clone; SIGNOFF PASS, own checks pass (skew 0.440 ns)
     - +0.188
     - 0
     - +0.099
     - 0
     - 0 (router); 0 deck markers
     - 1.178
   * - gating-3
     - a3698eb
     - all 214 gates and the ECO's clock swap: route, 4 threads; ECO stopped in its first
       round
     - +0.307 (global route)
     - -
     - +0.236 (global route)
     - 0
     - 0 (router)
     - -
   * - full-10
     - 09b5ce2
     - whole ``make signoff`` of the gated design from a clean clone; SIGNOFF FAIL on the
       output setup of tx_data[3], own checks pass (skew 0.484 ns, 83.7 mW)
     - -0.025
     - -0.025
     - +0.073
     - 0
     - 0 (router); 0 deck markers
     - 1.116
   * - rebuild-1.1
     - b40fcd0
     - release 1.1 rebuilt to its final database; sign-off's power and slack only, clock
       report and tree by level (skew 0.422 ns)
     - +0.130
     - 0
     - +0.096
     - 0
     - -
     - -
   * - full-11
     - 70b50e3
     - whole ``make signoff``, ``make handoff``, ``make pinout`` and ``make pin_timing``
       from a clean clone; SIGNOFF PASS, own checks pass (skew 0.467 ns, 83.7 mW)
     - +0.418
     - 0
     - +0.075
     - 0
     - 0 (router); 0 deck markers
     - 1.116
   * - full-12
     - c8dd725
     - release 1.2: whole ``make signoff`` with the gating bench in sign-off, ``make
       handoff``, ``make pinout`` and ``make pin_timing`` from a clean clone; SIGNOFF PASS,
       own checks pass, every figure equal to full-11's
     - +0.418
     - 0
     - +0.075
     - 0
     - 0 (router); 0 deck markers
     - 1.116
   * - full-13
     - 4180f56
     - whole ``make signoff`` of the five RTL mends (uplink AP, confidence flag, windows
       before their slot, ``tx_clk``'s last pulse, BIST status crossing) from a clean
       clone; SIGNOFF PASS
     - +0.784
     - 0
     - +0.083
     - 0
     - 0 (router); 0 deck markers
     - 1.121
   * - rebuild-13
     - 4180f56
     - 4180f56 rebuilt with ``make final``; equal to full-13 through global route, different
       after detailed routing, stopped in the ECO's second round; no sign-off check
     - -
     - -
     - -
     - 0
     - -
     - -
   * - full-14
     - 23336c6 (layout), 27c55f3 (sign-off)
     - whole flow of the plan-start mend of the sequencer from a clean clone, then ``make
       signoff`` with the plan-start bench in sign-off; SIGNOFF PASS
     - +0.715
     - 0
     - +0.096
     - 0
     - 0 (router); 0 deck markers
     - 1.124
   * - full-15
     - 43af697
     - route and later stages with the SRAMs' antenna diodes, then ``make signoff`` stopped
       after sign-off; SIGNOFF PASS, GDS antenna check 1 pin over the limit (209.4 on Metal4)
     - +0.462
     - 0
     - +0.100
     - 0
     - 0 (router); 0 deck markers
     - 1.139
   * - full-16
     - 815f48d (layout), ee5a461 (own checks)
     - full-15's ECO database through the antenna ECO stage, final and GDS, then ``make
       signoff``; SIGNOFF PASS, GDS antenna check clean
     - +0.462
     - 0
     - +0.100
     - 0
     - 0 (router); 0 deck markers
     - 1.139
   * - full-17
     - 1f1329a to the route stage, e26976f from the ECO stage (same files before it)
     - whole ``make signoff`` from a clean clone with the antenna repair to the flow's limit
       and the ECO's clock balance; SIGNOFF PASS, GDS antenna check clean, skew 0.533 ns
     - +0.330
     - 0
     - +0.100
     - 0
     - 0 (router); 0 deck markers
     - 1.147

Records:

- ``place-1.rst``: first placement of the full RTL, cell count and the claim chain
- ``sequencer-size.rst``: the window tables of the sequencer
- ``screen-cycles.rst``: the workload's screen goal and the packer's cycle costs
- ``full-1.rst``: the first pass from RTL to GDS and sign-off
- ``full-2.rst``: the first whole sign-off run from a clean checkout
- ``full-3.rst``: the whole sign-off run with the ECO stage and the new fill, and run eco-4
- ``correlation.rst``: the flow's parasitics against sign-off's (run corr-1) and the ECO on
  full-3's routed database with them (run eco-5)
- ``ir-hotspots.rst``: drop in the hot spots that the requirements name, the own analysis on
  the power virus, and the decoder-bank grid
- ``full-4.rst``: the whole sign-off run with the forwarded host clock, the restructured
  packer and the correlated parasitics, and runs cross-5, gatesim-5 and eco-6 on its database
- ``full-5.rst``: release 1.0, the whole sign-off run with the ECO's second repair round
- ``rtl-comparison.rst``: the time of sign-off's comparison with the RTL, its cause and fix
  (runs cmp-1 to cmp-3)
- ``full-6.rst``: the whole run of 3840e72 and the ECO's setup miss on its extracted wiring
- ``gating-1.rst``: trial of clock gating and a tree through the gates for release 1.2
- ``full-7.rst``: the release 1.1 run that a machine shutdown stopped
- ``full-8.rst``: the first whole run of 4cb1cf2 from a clean clone, stopped during DRC
- ``gating-2.rst``: the committed clock gating and tree through the gates, routed trial
- ``full-9.rst``: release 1.1, the whole sign-off run with the ECO's clock buffer swap
- ``gating-3.rst``: the gated design with the sequencer's gates, routed trial
- ``full-10.rst``: the first whole run of the gated design, and the transmitter registers'
  output setup
- ``rebuild-1.1.rst``: release 1.1 rebuilt for the before side of release 1.2
- ``full-11.rst``: the first whole sign-off run of the gated design to pass, at 70b50e3
- ``full-12.rst``: release 1.2, the same design with the gating bench in sign-off
- ``full-13.rst``: the five RTL mends of 4180f56, signed off
- ``rebuild-13.rst``: 4180f56 rebuilt for full-13's lost figures, not repeatable after
  detailed routing and stopped
- ``full-14.rst``: the plan-start mend of the sequencer (23336c6), laid out again and
  signed off
- ``full-15.rst``: antenna diodes beside the SRAMs' pins and the GDS antenna check, signed
  off with one SRAM pin left over the antenna limit
- ``full-16.rst``: the antenna ECO stage on full-15's routed database
- ``full-17.rst``: antenna repair to a limit that covers the SRAMs' inside ratio, clock
  balance on the extracted wiring, built from a clean clone and signed off
- ``gate-hold.rst``: the hold below each clock gate of clk and hin_clk on run full-12's
  final database
