full-1: first pass from RTL to GDS
==================================

The RTL of 9567bfe (three decoders, registered claim chain) was taken through every stage
of the flow from a clean build folder on 8 threads: synthesis, floorplan, scan flops, power
grid, timing-driven placement with scan stitching, the clk trunk and tree, global and
detailed routing with antenna repair, fillers, stream, seal ring and fill.

The flow files of this run were never committed as they ran. The commits that recorded it
(400015e and later) already hold changes made after it: decap insertion before detailed
routing, clock buffer twins and transmitter delay cells in the clock-tree stage, repair
margins of 0.3 ns (setup) and 0.1 ns (hold) where the run had 0.05 ns, a Metal4 wire model
for clock nets, and Activ and GatPoly fill in 5 um tiles with Metal2 plates, laid before the
kit's metal fill. The run itself had 10 x 8 um front-end tiles laid after the metal fill.
A clean build of those commits stopped in the route stage (run full-2), so the figures
below belong to the run and not to any commit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synthesis
     - 95
     - 56,609 cells, 0.864 mm2
   * - placement and stitching
     - 363
     - eight chains, 219 mm of scan wire (5,246 mm in random order)
   * - clock tree
     - 164
     - setup -0.602 ns on the hout outputs, hold met (placement parasitics)
   * - global route
     - 27 of the route stage
     - no overflow on any layer, 4,878 mm of wire
   * - detailed route
     - 1,858 with the above
     - 0 violations, 0 antenna violations after repair
   * - fill
     - 612 and 64
     - the kit's metal fill, then Activ and GatPoly in tiles

The route stage stopped once before detailed routing::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clock_gate_tap_net

The clock trunk nets are kept dont_touch through timing repair, and the antenna repair tried
to put a diode on one of them. The route stage now clears dont_touch on every net before
the antenna repair, since no timing repair follows it.

Sign-off was run on the final database and GDS group by group (timing, layout, logic,
gatesim, decks), each with its own output folder, rather than as one whole run. Main lines:

.. code-block:: text

    FAIL  slack        45 of 63 items passed
            fail output_setup/func/slow_1p08V_125C: -0.48212 ns, u_core/u_hostif/u_output/hout_data[15]_reg/Q to hout_data[15]; 5 of 22 endpoints miss
            fail hold/func/slow_1p08V_125C: -0.42241 ns, hin_data[0] to u_core/u_sequencer/u_windows/entry_record_q[92]_reg/SCD; 27 of 18554 endpoints miss
            fail output_hold/func/slow_1p08V_125C: -0.76126 ns, u_core/u_sequencer/tx_data[3]_reg/Q to tx_data[3]; 4 of 22 endpoints miss
            fail setup/shift/slow_1p08V_125C: -0.31989 ns, scan_en to u_core/gen_decoder[0].u_decoder/rb_din[9]_reg/SCE; 6 of 27457 endpoints miss
    FAIL  clocks       39 of 42 items passed
            fail slew/func/typ_1p20V_25C: 286.58 ps (at most 150), u_core/u_packer/write_queue[0][47]_reg/CLK; 13 of 8940 pins over
    PASS  gatesim      18 of 18 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  rtl          4 of 6 items passed
    PASS  ir           2 of 2 items passed
    figures: power_mw=110.88 ir_drop_pct=0.8715 ir_drop_mv=10.458 utilisation_pct=57.27

Register-to-register setup is met at every corner in every mode. The misses are at ports
(host outputs for setup, transmitter outputs for hold), on scan-data and scan-enable pins,
and on electrical limits of a few dozen nets. The static drop of 0.87% at 110.9 mW includes
an access every cycle on every macro (52.6 mW of macro power) and stays under the limit of
1.6% at power-virus power.

The project's own scripts on the same database: insertion delay of clk 3.031 ns (limit
3.5 ns), skew 0.779 ns (limit 0.6 ns); the scan flush passed on all eight chains of the final
netlist.

The decks ran on the sealed and filled GDS. LVS failed after 2,488 s::

    FAIL  lvs          23 of 25 items passed, 2488 s
            fail shorts: 2076 shorts: VDD [u_core/_116_/VDD (1422.48, 421.47)] with VSS [u_core/_116_/VSS (1422.48, 421.47)], the inside of FILLER_8_0 ...
            fail devices: 7674 devices or device layers are drawn outside the netlist's cells: diffusion or poly over a cell at (388.90, 1334.90) ...

The stray shapes sit at a regular 5 um pitch, the pitch of the Activ and GatPoly fill tiles of
``flow/fill.py``, and the deck's front-end report shows the same fill breaking AFil.c (81,920
markers), GFil.d (10,144), AFil.c1, AFil.d and GFil.e. The fill's keep-out around the cells is
the first suspect, and the VDD to VSS short at one cell is not yet traced. Sign-off's drc
verdict had not been reached when this record was written.

Not done in this run: one whole sign-off run with ``--record``, and any ECO on the routed
database. The crossings configuration was completed on this database, which left one
structural miss in the transmitter reset delay.
