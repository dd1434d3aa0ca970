Integration notes
=================

Asclepias-ROCS is a flat IHP SG13G2 chip on a 2,672 um square die with 92 pads, 23 on each
side: 70 signal pads and 22 supply pads. The core runs at 100 MHz from a board clock and
talks to four parties, each with a clock of its own: the radar data processor over the host
link, the ADC, the transmitter and a test access port. Signal pads switch at the IO supply
(3.3 V nominal). Inputs are ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The port
timing assumes inputs driven by the equivalent of ``sg13g2_buf_4`` and 5 pF on every output.
The position, cell and function of each pad are listed in the Pinout document, which names
the run whose layout it was taken from.

Every measured figure here names the run that produced it. Run full-12 built release 1.2
(commit c8dd725) with the whole sign-off and the project's own checks and ended SIGNOFF
PASS, with every own check passing. Run full-14 built commit 27c55f3 (the RTL of 23336c6,
whose sequencer mend changes the layout) in the same way and with the same outcome. Main's
layout is run full-17's: the same RTL, built from a clean clone of commit e26976f with
antenna diodes at the SRAMs and the antenna repair to the flow's limits, ending SIGNOFF PASS
with every own check passing; the Pinout and Pin timing documents, the host output window of
the interface specification, the power table, the static drop figures and maps and the
antenna figures below are from it. The run records list the figures and the checks that ran.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 26 38

   * - Clock
     - Dir
     - Frequency
     - Pad
     - Source and relation
   * - ``clk``
     - in
     - 100 MHz
     - first east pad beside the northeast corner
     - board oscillator, the core clock
   * - ``adc_clk``
     - in
     - 20 MHz
     - west, between the two ADC buses
     - forwarded by the ADC, within 200 ppm of one fifth of ``clk``
   * - ``hin_clk``
     - in
     - 100 MHz
     - north, in the middle of ``hin_data``
     - forwarded by the host with ``hin_valid`` and ``hin_data``
   * - ``tck``
     - in
     - 25 MHz at most
     - south
     - test access port
   * - ``hout_clk``
     - out
     - 100 MHz
     - second east pad from the northeast corner
     - ``clk`` forwarded, times ``hout_valid`` and ``hout_data``
   * - ``tx_clk``
     - out
     - 20 MHz
     - south, first signal pad from the southwest corner
     - ``clk`` divided by 5, high for 20 ns and low for 30 ns, times ``tx_data``

The four input clocks are asynchronous to each other, and each may start at any time. The
design is tested with the ADC clock 500 ppm away from one fifth of ``clk`` in either
direction, more than the 200 ppm that the board must hold. ``hout_clk`` is never
gated or divided, so it runs whenever ``clk`` runs, in reset, during a BIST run and in test
mode. In scan shift every input clock runs at 25 MHz from its own pad.

Host link
---------

The host link carries packets into the chip and reports out of it, 16 bits wide at 100 MHz
in each direction. Formats, registers and the outcome of every conflict are given in the
interface specification.

Input. The host drives ``hin_valid`` and ``hin_data`` from the rising edge of ``hin_clk``.
They must settle at the pins within 4.5 ns of that edge and must not change before it (0 ns
hold). A packet is a run of cycles with ``hin_valid`` high, and at least one idle cycle must
separate two packets. A packet is taken whole or dropped whole and counted, so the link needs
no flow control. After a reset the input side arms only once it has seen ``hin_valid`` low
and the core domain is ready.
During a screen the host must keep target updates to one per 32 core cycles on average,
because the target file serves one host write in every 32 cycles of a screen. The input FIFO
absorbs a burst of three TARGET packets.

Output. The chip sends each 32-bit report word as two 16-bit halves, high half first, on
consecutive cycles with ``hout_valid`` high, and leaves ``hout_valid`` low for at least one
cycle after each report. The host samples ``hout_valid`` and ``hout_data`` on the rising edge
of ``hout_clk`` at the pins, and a half word launched on one rising edge is captured on the
next. The budget at the pins is 5.0 ns of setup and 0 ns of hold against ``hout_clk``. The
host must accept every word at link rate, because the output has no flow control. A report
that is cut by a reset of the core domain ends early, and the host must discard a report
shorter than its length.

The measured window at each corner, the required one plus the worst output setup or hold
slack of the 17 host outputs in modes func and bist, is in the `Pin timing <pin_timing.rst>`_
document, generated from sign-off's timing reports of the run that it names.

ADC port
--------

``adc_sum[9:0]`` is the unsigned sum-channel video and ``adc_ratio[9:0]`` the monopulse ratio
in two's complement, one sample pair per rising edge of ``adc_clk`` (20 Msps). The ADC may
change the data from the rising edge of ``adc_clk`` at the pins and must have it settled
20 ns after that edge. The chip captures it on the next rising edge. If ``adc_clk`` stops,
the decoders and the period grid wait for the next sample. When the core falls more than 224
samples behind the ADC, samples are skipped and counted in OVERRUNS.

Transmitter port
----------------

``tx_data[3:0]`` carries the uplink waveform, and the transmitter samples it on the rising
edge of ``tx_clk``. ``tx_data`` changes only on the core clock edge where ``tx_clk`` falls,
so it is stable for 30 ns around each rising edge. At the pins it is budgeted with 5.5 ns of
output delay and 0 ns of hold against ``tx_clk``. Outside an interrogation every bit is 0.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bit
     - Name
     - Meaning
   * - 3
     - frame
     - 1 for the 395 ``tx_clk`` periods of an interrogation
   * - 2
     - control
     - 1 during P2, which is sent on the control pattern
   * - 1
     - phase
     - carrier phase of P6, reversed for the sync phase reversal and for each 1 of the
       message
   * - 0
     - pulse
     - 1 during P1, P2 and P6

Resets
------

``rst_n`` resets the three functional domains (core, ADC and host input). It is asserted
asynchronously and released in each domain by that domain's own clock. ``trst_n`` resets the
test access port and the BIST engine alone. Both are active low and may change at any time
against the clocks.

Both resets must be low at power-up. ``rst_n`` must stay low until ``clk`` has run for at
least 16 cycles, because the ``tx_clk`` divider is reset 17 core cycles after ``rst_n`` falls
and a shorter pulse does not reach it. The testbench holds it for 20 cycles. ``trst_n``
is the only reset of the BIST engine, whose hold on the functional domains would otherwise
start in an unknown state. A board that never uses the test access port can tie ``trst_n``
low.

After ``rst_n`` rises, each domain leaves reset on the second rising edge of its own clock.
The first rising edge of ``tx_clk`` comes on the third rising edge of ``clk``, and sample 0 is
the ADC pair present at the third rising edge of ``adc_clk``. A host packet in progress at
release, or one that starts in the first three cycles after release, may be ignored. It is
then ignored whole and not counted. The first packet that starts later, after an idle cycle,
is accepted (``clk`` running).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect
   * - ``rst_n``
     - ``hout_valid``, ``hout_data`` and ``tx_data`` go to 0 and ``hout_clk`` keeps running.
       Registers, counters, plans and decoders return to their reset values. The target file
       keeps its records and is screened as they stand. The other memories' contents are no
       longer used. ``tx_clk`` keeps toggling for 16 core cycles, so the
       transmitter samples an idle ``tx_data`` at least three times before the clock stops
       low. Its last high phase lasts the full two cycles. No ADC sample is taken, and host
       words are neither accepted nor counted. The test access port and a BIST run are not
       affected.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset with IDCODE selected and the BIST status clears. A
       BIST run in progress is abandoned, and the functional domains are released at once
       with memory contents undefined. The functional domains are otherwise not affected.

Test mode and scan
------------------

``test_mode`` is held at 0 in operation. While it is 1, ``hin_data[8]`` is the scan enable
(1 to shift, 0 to capture) and the scan chains use functional pads. Every reset synchronizer
then passes ``rst_n`` straight to its domain, so ``rst_n`` must be held high during shift.
In shift every clock runs at 25 MHz from its own pad, and every scan input and output is
timed with 10 ns of external delay at that rate. The test access port is not scanned.

.. list-table::
   :header-rows: 1
   :widths: 10 14 20 36 20

   * - Chain
     - Clock
     - Scan in
     - Scan out
     - Flops, run full-12
   * - 0 to 5
     - ``clk``
     - ``hin_data[0]`` to ``hin_data[5]``
     - ``hout_data[0]`` to ``hout_data[5]``, read with ``hout_clk``
     - 1,406 (1,405 in chains 1 and 4)
   * - 6
     - ``adc_clk``
     - ``adc_sum[0]``
     - ``tx_data[0]``
     - 43
   * - 7
     - ``hin_clk``
     - ``hin_data[6]``
     - ``tx_data[1]``
     - 624

Memory BIST
-----------

The test access port follows IEEE 1149.1 with a 4-bit instruction register that captures
0001. BIST runs March C- on all nine memories at once through their BIST ports at 100 MHz, so
``clk`` must run.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Code
     - Instruction
     - Data register
   * - 0001
     - IDCODE
     - 32 bits, 0x1A5C1001, selected after Test-Logic-Reset
   * - 1000
     - BIST_CONTROL
     - 2 bits, applied at Update-DR: bit 0 starts a run, bit 1 aborts it
   * - 1001
     - BIST_STATUS
     - 16 bits, captured at Capture-DR: bit 0 running, bit 1 done, bit 2 pass, bits 12:3
       one fail flag per memory
   * - 1111 and others
     - BYPASS
     - 1 bit

A run is started by writing 1 to bit 0 of BIST_CONTROL and has ended when BIST_STATUS shows
done.
Pass is set only when the run was not aborted and no memory failed. The fail flags are, from
bit 3 up, the two target-file macros (low, high), the two plan macros, reply buffers 0 to 3,
the delay line and the report queue. With three decoders the flag of reply buffer 3 reads 0.

During a run the functional domains are held in reset, so the host outputs and ``tx_data``
are idle and host words are ignored. After it they leave reset with every register at its reset value
and the memory contents undefined, so the host must configure the chip again. In test mode a
run holds no domain in reset.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 30 34

   * - Rail
     - Pad cell
     - Pads
     - Voltage (slow, typical, fast)
     - Use
   * - VDD
     - ``sg13g2_IOPadVdd``
     - 5
     - 1.08, 1.2, 1.32 V
     - core supply
   * - VSS
     - ``sg13g2_IOPadVss``
     - 5
     - 0 V
     - core ground
   * - IOVdd
     - ``sg13g2_IOPadIOVdd``
     - 6
     - 3.0, 3.3, 3.6 V
     - supply of the pad ring
   * - IOVss
     - ``sg13g2_IOPadIOVss``
     - 6
     - 0 V
     - ground of the pad ring

The ten core supply pads keep the sites of the previous board. Each feeds the core ring
on TopMetal1 and TopMetal2 through a direct strap. The IO supply rails run round the whole
ring, so the one IOVdd and one IOVss pad of the east side are backed by the others. Every
supply pad must be bonded.

Power and static IR drop
------------------------

Power was computed by sign-off at the typical corner in mode func, with the activity of the
testbench run ``power_virus`` (every decoder on overlapping replies, the packer at full rate
and every memory accessed each cycle). The sustained workload's power is the project's own
estimate from the activity of the run ``workload``.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Power
     - Run full-17
     - Share
   * - power virus, total
     - 84.4 mW
     - 100%
   * - memories
     - 52.6 mW
     - 62%
   * - clock network
     - 16.1 mW
     - 19%
   * - pads
     - 9.7 mW
     - 12%
   * - sequential cells
     - 5.2 mW
     - 6%
   * - combinational cells
     - 0.8 mW
     - 1%
   * - sustained workload, core only (estimate)
     - 44.7 mW
     -

Most registers are clocked through gates (the specification's section Clock gating), so the
flip-flops and the clock network draw 21.3 mW at the power virus in run full-17, against
55.6 mW in release 1.1 (run full-9). The pads' 9.7 mW are mostly the forwarded ``hout_clk``
driving 5 pF at 100 MHz.

The core grid is fed from the five VDD and five VSS pads alone. The limit is 2% static drop
per rail at 1.25 times the power-virus power. Drop is linear in current, so that is 1.6%
(19.2 mV) at the power-virus power itself. The IO rails carry no core current and were not
analysed, and the pads' own current is left out.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Static drop
     - Limit
     - VDD, run full-17
     - VSS, run full-17
   * - power virus, sign-off (84.4 mW)
     - 1.6%
     - 0.445% (5.34 mV)
     - 0.582% (6.99 mV)
   * - power virus at 1.25 times its power, scaled from sign-off's pin voltages
     - 2%
     - 0.556% (6.67 mV)
     - 0.728% (8.73 mV)
   * - sustained workload at 1.25 times its power (estimate, 44.7 mW)
     - 2%
     - 0.487% (5.84 mV)
     - 0.630% (7.56 mV)

In run full-17, at 1.25 times the power virus, the worst VDD point lies below the east end
of the delay line, at (912.2, 1231.8) um, on the pin of the clock buffer
``clkbuf_6_19_0_clock_tap_net`` (6.67 mV, 0.556%), and the worst VSS point along the lower
edge of the lower target-file memory (``u_target_lo``), at (1788.7, 1182.8) um, on the pin of
``clkbuf_6_57_0_clock_tap_net`` (8.73 mV, 0.728%), as the maps mark them. ``make
ir_hotspots`` on the same run gives at most 0.406% (VDD) and 0.368% (VSS) in the decoders'
own cells, 0.432% (VDD) and 0.386% (VSS) at the stages of the clock trunk and tap, and
0.541% (VDD) and 0.723% (VSS) in the packer's own cells.

.. figure:: ir_power_virus_VDD.png
   :width: 48%

   Static drop on VDD at 1.25 times the power-virus power, run full-17

.. figure:: ir_power_virus_VSS.png
   :width: 48%

   Static drop on VSS at 1.25 times the power-virus power, run full-17

.. figure:: ir_workload_VDD.png
   :width: 48%

   Static drop on VDD at 1.25 times the sustained workload's power, run full-17 (estimate)

.. figure:: ir_workload_VSS.png
   :width: 48%

   Static drop on VSS at 1.25 times the sustained workload's power, run full-17 (estimate)

Antenna rules
-------------

The layout is judged against the kit's antenna rules on the whole GDS, with the metal and
gates inside the SRAMs and pads, by the project's GDS antenna check (``make antenna_gds``):
the kit's antenna deck with each diode or driver counted only from the level whose metal
joins it to the gate, at the kit's limits (a cumulative metal ratio of 200 on each level).
Sign-off's own antenna check reads the SRAMs and pads through their LEF abstracts and does
not see their insides. The flow repairs every net to a cumulative ratio of 107.6 outside the
cells, which leaves room for the ratio that an SRAM input pin carries inside the SRAM (at
most 82.4, as the SRAM's LEF states) and for a cell's own Metal1; an antenna diode also
stands on the net of each SRAM input pin and of each gate that an SRAM output drives. Run
full-17 has 3,885 diodes (``sg13g2_antennanp``): 2,606 at the SRAMs and 1,279 of the
repair. On run full-17, main's layout, the check finds no gate over the kit's limits.
Sign-off itself does not judge this item, and it stays open in its pending list.

Pin timing
----------

The worst setup and hold slack of every pin group at each corner in mode func, with the
budgets of this document, is in the `Pin timing <pin_timing.rst>`_ document. ``make
pin_timing RUN=... COMMIT=...`` writes it from sign-off's timing reports of a whole run, and
it names that run and its commit. ``rst_n`` and ``trst_n`` are asynchronous and are held only
to a 20 ns maximum delay into their synchronizers.

Hand-off views
--------------

``make handoff`` writes the views of the final database into ``build/rocs_chip/handoff``,
with a manifest of their sizes and SHA-256 sums (``MANIFEST.txt``). It takes the database as
it stands and never rebuilds it. The Liberty models are written one corner per session with
only that corner's Liberty and parasitics loaded, because with several corners in one
session a forwarded clock mixes their latencies and the fast view gets the slow
clock-to-output. The board's driving cell of mode func is left out of the models, because the
model writer would count its delay into every input arc, and the integrator's own driver
takes its place.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``rocs_chip.gds``
     - layout with seal ring and fill
   * - ``rocs_chip.lef``
     - abstract with the pins on the bond pads and every used layer blocked over the die
   * - ``rocs_chip.v``
     - netlist without supplies, leaving out bond pads, fill, decap, pad fillers and corners
   * - ``rocs_chip_pg.v``
     - netlist with supply pins and every cell, bond pads and fill included
   * - ``rocs_chip_slow_1p08V_125C.lib`` and the typical and fast models
     - timing model of mode func at one corner
   * - ``rocs_chip_slow_1p08V_125C.spef`` and the typical and fast files
     - parasitics of one extraction with the kit's rules, the capacitance unit scaled by
       1.12 (slow), 1 (typical) and 0.88 (fast) as sign-off does
   * - ``rocs_chip_func.sdc``, ``rocs_chip_shift.sdc``, ``rocs_chip_bist.sdc``
     - the constraints of each mode as read on the final database, clocks propagated

The models time every output from the input clock that launches it (``tx_data`` and the host
outputs from ``clk``). A forwarded clock gets no arc from ``clk``, because the model writer
relates ``tx_clk`` to itself and OpenSTA drops that arc on reading (STA-1212). Timing against
the forwarded clocks at the board is therefore given by the pin timing and the host output
window above, and not by the models.

``make pinout RUN=name`` writes the Pinout document from the final database and the
synthesized top's ports, and fails if a pad carries a port that the design lacks or a port
has no pad.
