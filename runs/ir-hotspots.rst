ir-hotspots: static drop at the hot spots of run full-3
=======================================================

Every figure here comes from run full-3's routed database and from sign-off's static analysis
of the power virus on it, at 108.7 mW (106.2 mW on the core grid, since the pads' own current
is left out). Static drop is linear in current, so the drop at 1.25 times that power is
sign-off's pin drop multiplied by 1.25, as ``scripts/ir_map.py`` does. The limit is 2% of
1.2 V (24.0 mV) per rail at that power. Sign-off read::

    Net              : VDD
    Total power      : 1.06e-01 W
    Worstcase IR drop: 7.83e-03 V
    Percentage drop  : 0.65 %

Hot spots
---------

``scripts/ir_hotspots.tcl`` finds each region in the database by name. The decoder bank is
the box around the reply-buffer macros and the middle 98% of the decoder cells, each clock
trunk stage is its ``clock_trunk_N`` or ``clock_tap`` buffer with its decap cells and 30 um
around them, and the packer channel is the gap between the facing edges of ``u_target_lo``
and ``u_target_hi``. Drops are at 1.25 times the power-virus power.

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * - Region
     - Box (um)
     - VDD worst
     - VSS worst
   * - decoder bank
     - (368, 800) to (1177, 2311)
     - 7.91 mV (0.659%) at (958.8, 1878.7), beside ``gen_decoder[1].u_decoder/_4469_``
     - 8.09 mV (0.674%) at (723.8, 1708.6), 30 um below the reply buffer of decoder 1
   * - ``clock_trunk_0``
     - (2237, 2272) to (2316, 2336)
     - 6.82 mV (0.569%)
     - 6.29 mV (0.524%)
   * - ``clock_trunk_1``
     - (1516, 2272) to (1594, 2336)
     - 7.18 mV (0.598%)
     - 6.47 mV (0.540%)
   * - ``clock_trunk_2``
     - (1204, 1868) to (1282, 1931)
     - 7.34 mV (0.612%)
     - 6.54 mV (0.545%)
   * - ``clock_tap``
     - (1200, 1142) to (1279, 1206)
     - 6.89 mV (0.574%)
     - 5.69 mV (0.474%)
   * - packer channel
     - (1469, 1546) to (2254, 1875)
     - 9.79 mV (0.816%) at (1773.4, 1576.3), 30 um above ``u_target_lo``, beside
       ``clkbuf_8_224__f_clock_tap_net``
     - 6.74 mV (0.561%) at (1633.9, 1844.3), beside ``clkbuf_8_253__f_clock_tap_net``
   * - whole core
     -
     - 9.79 mV (0.816%)
     - 8.09 mV (0.674%)

The worst pins of the core lie in these regions: VDD in the packer channel and VSS in the
decoder bank. The trunk buffers make no local hot spot. At each stage the drop at the
buffer's and decaps' own pins is within 0.15 mV of the worst pin in its box, and in seven of
the eight cases that worst pin lies on the edge of the box toward the middle of the core. The
channel holds predictor
(3,947 cells) and host interface (2,527 cells) logic but no packer cell. The packer's cells
lie between (702, 421) and (2142, 1665) um, and its worst pin reads 8.22 mV on VDD at
(1500.5, 442.1) and 6.46 mV on VSS.

Metal5 over the decoder bank
----------------------------

Over logic, Metal5 carries no strap of the grid, only the landing pads of the via stacks
from the Metal1 rails to TopMetal1. Straps of 2.4 um at a 30 um pitch are placed over the
SRAMs alone. A track counts as taken where a wire of minimum width on it would come closer
to a supply shape than the layer's spacing. The bank's box holds 3,599 horizontal tracks of
808.8 um.

.. list-table::
   :header-rows: 1

   * - Part of the bank
     - Track length (um)
     - Taken
     - By straps
     - By via-stack pads
   * - whole box
     - 2,910,871
     - 5.6%
     - 3.6%
     - 2.0%
   * - over the reply buffers
     - 353,727
     - 17.4%
     - 17.4%
     - 0.0%
   * - decoder logic, outside every macro
     - 2,338,106
     - 2.5%
     - 0.0%
     - 2.5%

The database shows no reinforcement of the grid over the decoder bank. Eleven VDD and twelve
VSS straps on TopMetal1 cross the 880 um west band at the 75.6 um pitch of the rest of the
core. The
second TopMetal1 set in ``flow/pdn.tcl`` is offset by half a pitch, which puts each of its
straps on a strap of the other net, and pdngen left all of them out without a warning.

The project's own analysis
--------------------------

``scripts/ir_workload.tcl`` set each instance's power with ``psm::set_inst_power`` in a
session that had read Liberty. The solver then adds the timer's own power of every Liberty
cell to the power that was set for it, while its report still prints the set total, so every
standard cell drew about twice its current. Solved in a session without Liberty, the same
set-up gives sign-off's 7.829 mV exactly with sign-off's instance powers, and half the earlier
drop with the project's own. The script now writes each instance's power and solves the drop
in a second OpenROAD session that reads no Liberty, as sign-off does.

.. list-table::
   :header-rows: 1

   * - Own analysis, 1.25 times
     - Power
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - workload
     - 55.5 mW
     - 13.14 mV (1.095%)
     - 6.58 mV (0.548%)
     - 10.05 mV (0.838%)
     - 5.03 mV (0.419%)
   * - power virus
     - 62.3 mW
     - 14.12 mV (1.177%)
     - 7.06 mV (0.588%)
     - 12.22 mV (1.018%)
     - 6.12 mV (0.510%)

On the power virus the own analysis now reads 0.72 times sign-off's drop on VDD (5.65 against
7.83 mV) and 0.76 times on VSS (4.89 against 6.47 mV), each at the power it found. Both feed
each rail at the same five bond-pad shapes on TopMetal2 and take the same sheet and via
resistances, so the difference lies in the power and where it is drawn:

.. list-table::
   :header-rows: 1

   * - Power virus
     - Own analysis
     - Sign-off
   * - standard cells
     - 59.9 mW, register activity of the RTL run spread by the timer
     - 53.5 mW, simulation of the final netlist
   * - SRAMs
     - 2.4 mW, accesses counted in the RTL run at the typical Liberty's clock energy
     - 52.6 mW, the timer's 0.9 mW and the configured access on every cycle of each port
       clock
   * - pad cells
     - left out (2.8 mW)
     - left out (2.6 mW)

Solving VDD at the power-virus power without Liberty with mixed instance powers separates the
two parts:

.. list-table::
   :header-rows: 1

   * - Instance powers
     - Total
     - VDD worst
   * - sign-off's
     - 106.1 mW
     - 7.83 mV
   * - sign-off's, SRAMs at zero
     - 53.5 mW
     - 5.08 mV
   * - own
     - 62.3 mW
     - 5.65 mV
   * - own cells, sign-off's SRAMs
     - 112.5 mW
     - 8.26 mV

The SRAMs' configured power adds 2.75 mV at the VDD worst pin, which lies beside the pin edge
of ``u_target_lo`` (11.1 mW in sign-off's count). The own analysis counts 12% more power in
the standard cells, which adds about 0.4 mV. Its figures are estimates, since they rest on
RTL activity and on counted SRAM accesses.

Sign-off takes its activity from the run named in ``[power] workload``, which the
specification's limits fix to the power virus. A configuration outside the repository that
differs only in ``workload = "test=workload"`` gave sign-off's own analysis of the workload on
the same database: 102.6 mW, of which the SRAMs' configured power is 52.6 mW, and 7.535 mV on
VDD and 5.69 mV on VSS, which is 9.42 mV (0.785%) and 7.11 mV (0.593%) at 1.25 times. Because
the SRAM power is the configured worst case, this bounds the workload from above.

Maps and commands
-----------------

``scripts/ir_map.py`` draws each rail with a colour scale in mV, the power, the run name, the
worst pin marked and the region boxes that ``scripts/ir_hotspots.tcl`` writes. The run's own
activity of the power virus comes from ``scripts/workload_activity.py --test power_virus``.

Not done
--------

- No grid or decap change: the worst drop at 1.25 times the power-virus power is 9.79 mV on
  VDD and 8.09 mV on VSS, which leaves 14.2 and 15.9 mV of the 24.0 mV limit. Either the
  flow's TopMetal1 set over the west band is mended or the specification drops it.
- The shares of the drop along the path (pads and ring, straps, Metal5, via stacks and rails)
  were not measured against the specification's budget, because the voltage files hold only
  pin voltages.
- Signal wiring on Metal5 over the decoder bank was not counted, so the taken share is not
  set against the decoders' demand.
- Current density and dynamic drop were not judged.
