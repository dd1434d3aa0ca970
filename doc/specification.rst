Asclepias-ROCS specification
============================

Asclepias-ROCS is the roll-call scheduler and reply processor of a Mode S monopulse
interrogator. The radar data processor sends it target updates, beam positions and
configuration over a 16-bit host link. For each dwell the chip predicts the range and
azimuth of every target in its 1,024-entry target file, packs the targets in the beam into
listening periods whose reply windows do not overlap, sends the uplink waveform to the
transmitter, and decodes 56-bit and 112-bit replies from 20 Msps sum and monopulse-ratio
video into reports for the host.

It is one flat chip in IHP SG13G2: a ring of 92 pads around a single core with nine SRAM
macros and three reply decoders, clocked at 100 MHz. The ports, registers, packet and report
formats are given in the interface specification. This document gives the structure,
clocking, floorplan, power grid and the budgets that the implementation is held to.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Unit
     - Module
     - Function
   * - sample front end
     - ``rocs_sfe``
     - captures the ADC pair on ``adc_clk``, writes it into the two-port delay line with a
       sequence count, crosses the Gray write pointer into ``clk`` and delivers one sample
       to the decoders per schedule of at most four core cycles
   * - reply decoder
     - ``rocs_decoder`` (``NUM_DECODERS``)
     - preamble detection, per-bit slicing with a confidence flag, amplitude-weighted
       monopulse angle per bit and per reply, CRC-24 address/parity check, one record per
       bit into its reply buffer
   * - range and azimuth predictor
     - ``rocs_predictor``
     - owns the target-file port, screens the 1,024 targets of a dwell, predicts range and
       azimuth, tests the beam and computes each reply window
   * - period packer
     - ``rocs_packer``
     - compares one candidate a cycle with every placed window and commits it in the same
       cycle, keeps the deferred list and writes the period plan
   * - interrogation sequencer
     - ``rocs_sequencer``
     - executes a completed plan on the period grid, forms the uplink waveform and
       ``tx_clk``, and matches replies to windows
   * - packet interface
     - ``rocs_hostif``
     - host input FIFO and parser, registers and counters, target-file writes, report
       assembly into the report queue and host output
   * - test
     - ``rocs_tap``, ``rocs_mbist``
     - IEEE 1149.1 TAP and one March C- engine for the nine macros

The core ``rocs_core`` holds the units, the memories and the reset synchronizers. The chip
``rocs_chip`` adds the pad ring, the forwarding buffer of ``hout_clk``, the delay cells of the
host output, the scan-enable gate and the two scan-out multiplexers on ``tx_data[1:0]``.
``NUM_DECODERS`` (3 to 5) sets the number of decoders and reply buffers, and so the number
of overlapping replies that can be resolved. It is 3. The first synthesis of the full RTL
counted 60,900 cells at four decoders against a plan of about 31,000, and three decoders
come nearest (56,609 cells). No setting in the range reaches the plan, because the packer
and the packet interface hold their deferred list, windows and input FIFO in flip-flops
(18,200 and 11,400 cells against 5,000 and 2,300 planned, when each of those flip-flops still
held through a multiplexer). With the clock gating of release 1.2 the hold multiplexers went,
and synthesis counts about 47,000 cells (run gating-2).

Memories
--------

Every macro sits behind a ``rocs_sram_*`` wrapper, with ``A_DLY`` and ``B_DLY`` tied high and
all bit masks set. Read data is always registered before any logic.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 40

   * - Memory
     - Macro
     - Count
     - Use
   * - target file
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 2
     - one 128-bit record per target, both macros at the same address
   * - period plan
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 2
     - ping-pong pair, 16 periods of 16 entries of two words
   * - reply buffer
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - ``NUM_DECODERS``
     - one record per bit, two halves of 128 words
   * - delay line
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1
     - ADC pair and sequence count, written on ``adc_clk``, read on ``clk``
   * - report queue
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 1
     - report words, written and read on ``clk``

A plan entry takes two words, because its reply window must travel with it to the
sequencer's window table. Sixteen periods of sixteen entries fill the 512 words exactly.
A window starts before its slot when MARGIN exceeds the range plus REPLY_DELAY, and the
window of a slot at the start of a period then starts up to 255 samples before the period.
The start is therefore kept as a 17-bit two's complement number, with its low 16 bits in the
second word and its sign in bit 12 of the first.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14 28

   * - Clock
     - Source
     - func, bist
     - shift
     - Domain
   * - ``clk``
     - pad, first east pad below the northeast corner
     - 10 ns
     - 40 ns
     - everything not listed below
   * - ``adc_clk``
     - pad, west
     - 50 ns
     - 40 ns
     - ADC capture registers, delay-line write port and write pointer
   * - ``hin_clk``
     - pad, north
     - 10 ns
     - 40 ns
     - host input capture and input FIFO write side
   * - ``tck``
     - pad, south
     - 40 ns
     - 40 ns
     - test access port
   * - ``tx_clk``
     - ``clk`` divided by 5, on the output of a clock buffer after the divider register
     - 50 ns
     - not created
     - none inside, it times ``tx_data`` at the board
   * - ``hout_clk``
     - ``clk`` forwarded from the leaf of the host output registers through a clock-output
       buffer and its own output pad
     - 10 ns
     - 40 ns
     - none inside, it times ``hout_valid`` and ``hout_data`` at the host

``adc_clk``, ``hin_clk`` and ``tck`` are asynchronous to ``clk`` and to each other. The
ADC clock may differ from one fifth of the core clock by 200 ppm either way, and a two-stage
Gray synchronizer shows samples 4, 5 or 6 core cycles apart, so no unit counts on exactly
five cycles a sample.

The 20 MHz transmitter clock follows from the Mode S uplink, whose 0.25 us chips, 0.8 us
pulses and 16.25 us P6 pulse are whole multiples of 50 ns. The divider is a register with a
stop and a reset of its own. The stop follows the chip reset or the BIST hold 16 core cycles
late and acts on a clock edge, so a high phase already begun still lasts two cycles. The
asynchronous reset, ``tx_rst_n``, follows one cycle after the stop, when ``tx_clk`` is
already low. The transmitter therefore always samples an idle ``tx_data`` before ``tx_clk``
stops, and never sees a short pulse. ``tx_data`` changes only on the core clock edge where
``tx_clk`` falls.

``hout_clk`` is the core clock after its input pad, passed through one kept buffer
(``u_hout_clock_output``) and a 16 mA output pad on the second east site. The flow connects the
buffer's input to the clock leaf that drives the host output registers, so the forwarded
clock and the data leave from the same branch and the insertion delay of ``clk`` cancels at
the host. Nothing gates or divides it, so it runs whenever ``clk`` runs, including reset, a
BIST run and test mode.

``rst_n`` is synchronized into ``clk``, ``adc_clk`` and ``hin_clk`` by reset synchronizer
wrappers and released in each domain by its own clock. ``trst_n`` resets the TAP, and the
BIST engine through a synchronizer on ``clk``. During a BIST run the engine holds the three
functional domains in reset through their synchronizers. In test mode every reset
synchronizer passes ``rst_n`` straight to its domain, so that shifting through the
synchronizer flops resets nothing.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - Mode
     - ``test_mode``
     - scan enable
     - Clocks and constants
   * - func
     - 0
     - 0
     - every clock at its functional period
   * - shift
     - 1
     - 1 (``hin_data[8]`` high)
     - every clock at 25 MHz from its own pad, ``tx_clk`` not created, transmitter outputs
       timed against ``clk``, host outputs against ``hout_clk``
   * - bist
     - 0
     - 0
     - func with the BIST enable held at 1 by case analysis on the output of the register
       ``bist_enable_q`` in ``u_core.u_mbist``

The scan enable has no pad of its own. It is the AND of ``test_mode`` and ``hin_data[8]``,
formed by one kept cell (``u_scan_enable``) whose output the flow connects to the scan-enable
pin of every scan flop. It follows ``hin_data[8]`` while ``test_mode`` is 1 and is 0 while
``test_mode`` is 0, so host traffic on ``hin_data[8]`` never reaches it in operation. A scan
capture is ``test_mode`` at 1 with ``hin_data[8]`` low.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - From
     - To
     - Scheme
   * - delay-line write pointer (``adc_clk``)
     - ``clk``
     - Gray count through two-stage synchronizers; delay-line words are read only behind the
       synchronized pointer
   * - input FIFO write pointer (``hin_clk``)
     - ``clk``
     - Gray count through synchronizers; FIFO words are qualified by it
   * - input FIFO read pointer (``clk``)
     - ``hin_clk``
     - Gray count through synchronizers, used for admission only
   * - packet drop count (``hin_clk``)
     - ``clk``
     - 4-bit Gray count through synchronizers
   * - BIST start and abort (``tck``)
     - ``clk``
     - toggle request and acknowledge through synchronizers
   * - BIST status (``clk``)
     - ``tck``
     - each bit through a two-stage synchronizer, with done shown only when two successive
       ``tck`` samples of the whole status agree, so that done never appears without the pass
       and fail flags of its run
   * - ``rst_n``, ``trst_n``
     - every domain
     - reset synchronizers, asynchronous assertion and synchronous release

Packer pipeline
---------------

The screen reads the target file once a cycle, except in every 32nd cycle, which is
reserved for host writes and sequencer address reads. From target-file read to commit takes
seven cycles:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - screen address registered into both target-file macros
   * - 2
     - SRAM access, both ``A_DOUT`` buses land in registers at the pins
   * - 3
     - elapsed time times range rate and azimuth rate, two 16 x 16 products
   * - 4
     - predicted range and azimuth, in-beam test
   * - 5
     - reply window relative to the transmit slot, range drop
   * - 6
     - both comparisons against every placed window and the commit, in one cycle
   * - 7
     - plan entry written

Stage 6 is a one-cycle loop: the slot offset, the window registers and the placed count it
updates are what the next candidate is compared with, so it has no bypass and is not
pipelined. To keep the compare out of the loop, the next candidate's transmit and reply
results against every placed window are formed during the current decision cycle, once for
the case that the current candidate commits (which adds the window that it places, taken
from its own reply-window registers) and once for every other outcome. The next decision
picks one set by the registered commit, ORs it and decides. A candidate held without a
decision keeps its sums and reply results, and a restart clears the transmit results. A 1,024-target screen takes 1,024 x 32/31 + 7, about 1,064 cycles, whatever the
host does. Each replay of a deferred candidate costs one more cycle, and so do transmit
hits, period closes and plan-write stalls (the interface specification counts each). The goal
for a dwell is 1,100 cycles from the start of the screen to its last commit. It holds for
95% of dwells with up to 14 in-beam targets at random ranges, and for 40 in-beam targets
whose windows follow in range order. A dwell with more targets at random ranges needs about
one replay per target per period that it waits, and 41 such targets took 1,192 cycles in
the packer run of the bench.

Floorplan
---------

The core is sized for the starting utilization of 53% (standard cells, counted at their
scan-flop size, plus macros over the core). At three decoders the cells take about
1.03 mm2 and the macros 1.08 mm2, so the core is about 1,956 um square with its origin at
its southwest corner. The die follows from the core and the pad ring: 180 um pad cells and
corners, a 32 um gap for the core ring, and the pad rows 140 um inside the die edge for the
bond pads and the seal ring, which gives a square die of about 2,672 um with 23 pad sites
of 80 um and even gaps on each side. The plan's core of about 1,800 um assumed 31,000
cells.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - west band, x below about 880 um
     - the front end in the first 120 um beside the ADC pads; the delay line unrotated in the
       middle of the band with its pins toward the decoders; the reply buffers above and below
       it; each decoder beside its buffer's pin edge
   * - centre and northeast
     - the two target-file macros stacked with their pin edges facing each other across a
       channel of about 330 um, which holds the read registers, the packer and the
       predictor's datapath (the predictor may spill out of the channel's west mouth)
   * - north strip
     - host input domain, input FIFO and parser, about 100 um below the north pads
   * - south centre
     - the two plan macros with the sequencer beside them, the transmitter outputs and the
       test controller near the south pads
   * - southeast
     - the report queue with its pin edge facing north, and the host output logic between it
       and the east pads

Every macro has a halo of at least 30 um, and the channels between macros carry soft
placement blockages. SRAM pins lie on one long edge, which faces the logic that uses them.

Pad ring
--------

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Side
     - Pads, in order from the corner named
     - Supply pads
   * - east, from the northeast corner
     - ``clk``, ``hout_clk``, ``hout_valid``, ``hout_data[15]`` to ``hout_data[0]``, VDD,
       VSS, IOVss, IOVdd
     - 1 VDD, 1 VSS, 1 IOVdd, 1 IOVss
   * - north, from the northwest corner
     - IOVss, IOVdd, ``hin_valid``, ``hin_data[15]`` to ``hin_data[9]``, VDD, ``hin_clk``,
       VSS, ``hin_data[8]`` to ``hin_data[0]``, IOVss
     - 1 VDD, 1 VSS, 1 IOVdd, 2 IOVss
   * - west, from the northwest corner
     - ``adc_ratio[9]`` to ``adc_ratio[0]``, VDD, ``adc_clk``, VSS, ``adc_sum[9]`` to
       ``adc_sum[0]``
     - 1 VDD, 1 VSS
   * - south, from the southwest corner
     - IOVss, IOVdd, ``tx_clk``, ``tx_data[3]`` to ``tx_data[0]``, VDD, VSS, IOVdd,
       ``rst_n``, ``test_mode``, IOVdd, IOVss, VDD, VSS, ``tck``, ``tms``, ``tdi``,
       ``tdo``, ``trst_n``, IOVdd, IOVss
     - 2 VDD, 2 VSS, 4 IOVdd, 3 IOVss

Each side holds 23 pads, 70 signal and 22 supply pads in all. The ten core supply pads keep
the positions inherited from the previous board, and the east VDD and VSS pads sit on the
20th and 21st sites from the northeast corner. ``hout_clk`` takes the second east site, and
the IOVdd pad that used to sit north of the east core pair is placed in the south site of
the former scan-enable pad, whose function ``hin_data[8]`` now carries. The IO supply rails
run round the whole ring, so the one IOVdd pad on the east side is backed by the other five.
Supply pad instances are named by rail and side (``u_pad_vdd_east``,
``u_pad_iovdd_south_2``), numbered in ring order where a side has more than one. Inputs are
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. On the board, inputs are driven by
the equivalent of ``sg13g2_buf_4`` and outputs see 5 pF.

Timing budgets
--------------

The slow corner is 1.08 V and 125 C with maximum RC, the fast corner 1.32 V and -40 C with
minimum RC, both with 5% on-chip variation on cells and nets. Setup uncertainty is 300 ps
and hold uncertainty 50 ps on every clock.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Interface
     - Budget
     - Derivation
   * - host input
     - 4.5 ns input delay against the ``hin_clk`` pin
     - 10 - 4.5 - 0.3 leaves 5.2 ns for the input pad and the capture register, which sit
       beside the north pads on a short ``hin_clk`` tree
   * - host output
     - 5.0 ns output delay and 0 ns hold against the ``hout_clk`` pin, at both corners in
       func and bist
     - a word launched with one rising edge of ``hout_clk`` must change at the pins between
       0.05 ns and 10 - 5.0 - 0.3 = 4.7 ns after that edge, and the host captures it on the
       next rising edge (derivation below)
   * - ADC input
     - 20 ns input delay against the ``adc_clk`` pin
     - 50 - 20 - 0.3 leaves 29.7 ns, so the capture registers may sit anywhere in the west
       band
   * - transmitter
     - 5.5 ns output delay against ``tx_clk`` at its pin
     - ``tx_data`` changes on the falling edge of ``tx_clk``, 30 ns before the rising edge
       that samples it
   * - target-file read
     - 10 ns register to register
     - address register, macro access (7.3 ns at the slow corner) and ``A_DOUT`` straight into
       registers at the pins leave about 1.5 ns after derate and uncertainty
   * - packer loop
     - 10 ns
     - the result set picked by the registered commit, a 16-way OR and the commit select
       into about 90 register bits, about 2.8 ns at the slow corner before wires; the 17-bit
       additions and 32 interval comparisons of the next candidate take about 4.8 ns in the
       cycle before

The host output registers sit beside the east pads on leaves of the same branch as the
``hout_clk`` buffer, and ``hout_valid`` and ``hout_data`` leave through the same pad type as
the clock. Without added delay a falling data bit would reach its pin about 0.25 ns (slow)
and 0.34 ns (fast) before the rising edge of ``hout_clk`` (3.57 against 3.82 ns and 1.29
against 1.63 ns, counted from the common clock leaf), which fails hold at the host by 0.3 to
0.4 ns before leaf skew. Each of the 17 bits therefore passes three ``sg13g2_dlygate4sd3_1``
cells in series (``rocs_output_delay``) between its register and its pad. They add about 0.8
ns at the fast corner, against the at least 0.4 ns plus leaf skew that hold needs, and about
2.1 ns at the slow corner, against the at most 3.7 ns that setup allows after the 5% derate
and leaf skew. The cells follow the last flop of chains 0 to 5 but hold no logic, so those
registers still end their chains. The host output is checked by output setup and hold at
both corners in func and bist. The data valid window that results at the pins is given in
the interface specification, section Host output timing.

Clock tree
----------

The ``clk`` pad is in the northeast corner and most of its loads (decoders, reply buffers,
delay line) are in the far west. A pre-placed trunk of spread clock buffers runs from the pad
to the centre of the sinks on Metal4 and Metal5 at double width and spacing, followed by a
balanced H-tree over the core whose leaves take at most eight loads, which is the IHP fanout
limit. Decap cells are placed beside the trunk buffers. Insertion delay must stay within 3.5
ns from the clock pad and skew within 0.6 ns at the slow corner.

Below the tree every register sits two cells below a tree leaf. A gated register sits below
a copy of its group's clock gate and a leaf buffer. A free-running register in a gated clock
(``clk`` and ``hin_clk``) sits below a gate cell held open by a tie cell and a leaf buffer,
so both kinds meet the same cells with the same loads and the tree is balanced by structure.
The gate cell has drive strength 1 and cannot be sized, so each gate is copied once for each
group of at most eight of its registers spanning at most 120 um in width plus height, and
each copy drives one leaf buffer at the centre of its group. Groups are formed by halving
along the longer side, which keeps the copies' loads within one register of each other. Leaf
buffers start at ``sg13g2_buf_1`` and step up until their clock slew at the slow corner is
at most 0.16 ns on placement parasitics. Balance buffers (``sg13g2_buf_1``) in front of a
copy or an open gate trim what the structure leaves. The host output registers and the
``hout_clk`` buffer hang on a branch of their own beside a tree leaf, one level above the
leaf buffers elsewhere, because their leaves spread along 1.7 mm of pads.

Clock gating
------------

Every register group with a load enable of eight bits or more is clocked through
``rocs_clock_gate``, the wrapper of the kit's latch-based gate ``sg13g2_slgcp_1``. A group has
one gate and a register has at most one, so the group loads on every gated edge and needs no
hold multiplexer. Where a unit has an enable of its own (a decoder's reply, the BIST engine's
run), it is folded into the group's enable rather than placed as a second gate in series. A
decoder keeps its unit gate only for its pipeline flags and the divider's state, and the
predictor's screen gate covers the pipeline that loads in every screen cycle.

Every gate's enable includes its domain's synchronized reset, so each gate is open while its
domain is in reset. A reset that is low from power-up has no falling edge, and in gate
simulation a flop behind a closed gate would then keep its random start. Registers without a
reset behind such a gate load their data input during reset, which no port can observe.

Register files have one gate for each word: the packer's input queue (8 words of 46 bits),
deferred list (32 of 41), windows (16 of 34) and plan write queue (2 of 69), the host input
FIFO (32 of 17), the host output word buffer (2 of 32) and the sequencer's claim records (10
of 18, a record and its found flag). The write-address decode is needed either way, and a
write then clocks one word instead of the whole file. A claim record is also loaded when its
search hits a window, and that condition is part of its gate's enable. A few registers that
are loaded every cycle but read only behind a qualifier are clocked only when that qualifier
follows: the target address returned to the sequencer, the sequencer's two plan outputs, the
assembler's reply-buffer words and the host output side's queue word. The report queue's
write address and data are clocked only for a write.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Unit
     - Gates
     - Groups
   * - each decoder
     - 14
     - detector history, reply sequence, arrival, sample, product, half sums, product sums,
       bit decision, reply totals, divider steps, bit index, bit record, summary, unit
   * - sample front end
     - 4
     - read pointer, sample, expected sequence, overrun count
   * - predictor
     - 3
     - screen pipeline, screen counts, sequencer address
   * - packer
     - 69
     - words of the queues, windows and write queue, both queue fronts and the entries behind
       them, stage-6 input, plan word, dwell counts
   * - sequencer
     - 26
     - period phase, plan counts, open period, plan outputs, first and next entry, address
       index, uplink address, uplink request, tick, message, and in the window match the
       period context, ten claim records, claim under search, word counts, search candidate,
       match answer
   * - packet interface
     - 69
     - input FIFO words, input framing, write pointer, drop count, read pointer and entry,
       header, payload, apply stage, beam, six configuration registers, seven event counters,
       running range drops, dwell status, report setup, register report, reply report,
       match answer, record reads, buffer words, record collection, queue write, queue write
       pointer, read pointer, queue word, output word buffer, low half
   * - BIST engine
     - 1
     - whole engine

Every gate's test enable (``SCE``) is the scan enable, the output of ``u_scan_enable``. In
shift every gate is open and every scan flop shifts. A scan capture and a BIST run with
``test_mode`` at 1 and ``hin_data[8]`` low keep the functional enables. Capture therefore
also tests each gate's enable logic and latch, because a gated flop captures only when the
enable formed from the shifted state is true. The gates' test-enable pins and the
scan-enable path are covered by shift alone.

These registers stay on free-running clocks:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Registers
     - Reason
   * - synchronizer stages (``rocs_sync``) and the registers that sample them each cycle
     - a crossing must be sampled on every edge of its receiving clock
   * - reset synchronizers and the transmitter reset delay
     - they act while their domain is in reset and from any start
   * - host output registers (``hout_valid``, ``hout_data``, ``low_pending``, ``gap``)
     - they share the leaf of the ``hout_clk`` forwarding buffer, which sets the host timing
   * - transmitter clock divider and ``tx_data`` registers
     - the forwarded ``tx_clk`` branch and its data path keep their timing
   * - TAP
     - test logic on ``tck``, which is not scanned
   * - packer stage-6 loop (slot, sums, compare results, period and placed count) and retire
       stage
     - loaded every cycle, and the placed count's enable ends at the one-cycle commit, which
       a gate's earlier clock would shorten further
   * - ADC capture and delay-line write sequence
     - loaded in every ``adc_clk`` cycle
   * - pipeline tags, valid flags, states and other groups under eight bits
     - too small to pay for a gate and its leaf buffer

Power grid and IR drop
----------------------

A core ring on TopMetal1 and TopMetal2 takes each core supply pad through a direct strap.
TopMetal1 vertical and TopMetal2 horizontal straps cover the core, Metal5 straps cross every
SRAM's Metal4 supply pins, and Metal1 follow-pin rails feed the rows. Signals stay on Metal1
to Metal5. The decoder bank and its buffers draw the densest current, but the grid over them
has the same pitch as the rest of the core. A denser TopMetal1 set there would bring a via
stack down to the rails at every crossing, and those stacks take Metal2 to Metal5 tracks
that the decoder datapaths need. At the same pitch the bank's worst drop was 0.659% (VDD)
and 0.674% (VSS) at 1.25 times the power-virus power in run full-3, against the 2% limit,
and the Metal5 straps took 5.6% of the Metal5 track length over the bank.

The limit is 2% static drop per rail at 1.25 times the power-virus power. Static drop is
linear in current, so the limit at the power-virus power itself is 1.6%, or 19.2 mV at
1.2 V. It is shared out as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part of the path
     - Share
     - Held by
   * - pad and ring to the strap entry
     - 4 mV
     - five pads per rail, direct straps
   * - TopMetal1 and TopMetal2 straps
     - 8 mV
     - strap pitch and width
   * - Metal5, via stacks and Metal1 rails
     - 7 mV
     - via arrays at every crossing, rails of the platform width

With every macro accessed each cycle the memories alone draw about 55 mW at the typical
corner. The power of an access every cycle at each macro's port clock is added to the
simulated activity of the power workload, because no traffic at the ports can access every
macro each cycle.

Test
----

Scan uses eight chains of muxed flip-flops, stitched in placement order by clusters after
global placement. The core is cut into horizontal strips, each strip is ordered by x and
the strips are joined in a snake, as in "Scan Chain Reorder" (S.-J. Wang, National
Chung-Hsing University), section "Cluster-based scan chain reorder", which also gives the
strip height that minimizes the chain's wire length. Chains never mix clock
domains, the TAP is not scanned and no chain ends on the first stage of a synchronizer.
The scan enable is ``hin_data[8]`` while ``test_mode`` is 1 (see Clocks, resets and modes),
and it serves the chains of all three functional domains.

.. list-table::
   :header-rows: 1
   :widths: 12 16 30 42

   * - Chain
     - Clock
     - Scan in
     - Scan out
   * - 0 to 5
     - ``clk``
     - ``hin_data[0]`` to ``hin_data[5]``
     - ``hout_data[0]`` to ``hout_data[5]``, read with ``hout_clk``. Their output registers
       end the chains, and only the delay cells follow them.
   * - 6
     - ``adc_clk``
     - ``adc_sum[0]``
     - ``tx_data[0]``, through a test-mode multiplexer in the chip
   * - 7
     - ``hin_clk``
     - ``hin_data[6]``
     - ``tx_data[1]``, through a test-mode multiplexer in the chip

Memory BIST runs March C- on all nine macros at once through their BIST ports at 100 MHz,
started and read through the TAP. The engine holds the functional domains in reset for the
whole run and keeps 16-cycle guards around every change of the BIST enable, so every macro
enable is low in the cycle before and after each change.

Verification
------------

A transaction-level reference model in Python (``model/rocs_model.py``) computes the
reports and uplinks for each test case from the host packets and the ADC video, and
``model/make_cases.py`` writes them into ``tests/cases``. The self-checking testbench
(``tb/rocs_tb.sv``) was written from this specification and the interface specification,
not from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``workload``
     - sustained dwells over a full target file with target updates at the specified bound,
       prints ``FIGURE screen_cycles N``
   * - ``power_virus``
     - every decoder on overlapping replies, the packer at full rate, detail reports; the
       power and IR workload
   * - ``replies``
     - overlapping replies with every decoder busy and one preamble more, confidence flags,
       angles, per-bit records
   * - ``packer``
     - close targets pushed to later periods, the blocked-slot case, deferred-list overflow,
       range drops, reply matching, uplinks
   * - ``resets``
     - each reset alone in mid-traffic, a packet cut by reset, an access in the first cycle
       after each reset ends, ``tx_data`` idle as seen by a ``tx_clk`` receiver
   * - ``host_limits``
     - input FIFO overflow, malformed packets, BEAM while busy, updates over the bound
   * - ``adc_fast``, ``adc_slow``
     - the ADC clock 500 ppm fast and slow
   * - ``bist``
     - BIST started in mid-traffic on all nine macros, clean restart, IDCODE and BYPASS
