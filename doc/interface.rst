Interface specification
=======================

Asclepias-ROCS is seen from four sides: the host link (packets in, reports out), the ADC
port (sum and monopulse-ratio video at 20 Msps), the transmitter port (uplink waveform with
a forwarded clock) and the test access port. This document gives every port, packet,
register and report format, and the outcome wherever two requests can meet on one resource.
Times are in core clock cycles (10 ns) or in samples (50 ns) as stated.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 15 55

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - own
     - core clock, 100 MHz
   * - ``adc_clk``
     - in
     - own
     - ADC sample clock, 20 MHz, forwarded by the ADC, asynchronous to ``clk``
   * - ``adc_sum[9:0]``
     - in
     - ``adc_clk``
     - sum-channel video, unsigned
   * - ``adc_ratio[9:0]``
     - in
     - ``adc_clk``
     - monopulse ratio, two's complement
   * - ``hin_clk``
     - in
     - own
     - host input clock, 100 MHz, forwarded by the host, asynchronous to ``clk``
   * - ``hin_valid``, ``hin_data[15:0]``
     - in
     - ``hin_clk``
     - host input words
   * - ``hout_clk``
     - out
     - ``clk``
     - forwarded core clock, 100 MHz, on which the host samples ``hout_valid`` and
       ``hout_data``
   * - ``hout_valid``, ``hout_data[15:0]``
     - out
     - ``hout_clk``
     - report words to the host
   * - ``tx_clk``
     - out
     - ``clk`` / 5
     - forwarded transmitter clock, 20 MHz, high for 2 of 5 core cycles
   * - ``tx_data[3:0]``
     - out
     - ``clk``
     - uplink waveform, stable for 30 ns around each rising edge of ``tx_clk``
   * - ``rst_n``
     - in
     - none
     - chip reset, active low, asserted asynchronously
   * - ``test_mode``
     - in
     - none
     - test mode, held at 0 in operation. While it is 1, ``hin_data[8]`` is the scan enable
       and the functional pads carry the scan chains (specification, section Test).
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - ``tck``
     - test access port (IEEE 1149.1), ``trst_n`` active low
   * - ``tdo``
     - out
     - ``tck``
     - test data out, changes on the falling edge of ``tck``

Clock and reset behaviour
-------------------------

``clk``, ``adc_clk``, ``hin_clk`` and ``tck`` are asynchronous to each other. The ADC clock
must lie within 200 ppm of one fifth of the core clock. The design tolerates more (it is
tested at 500 ppm both ways) because every per-sample schedule takes at most four core
cycles and starts from the synchronized write pointer.

``rst_n`` resets the three functional domains (core, ADC and host input). Each domain leaves
reset two cycles of its own clock after ``rst_n`` rises, so one domain can still be in reset
while another runs, for example when ``adc_clk`` is stopped. ``trst_n`` resets the test
access port and the BIST engine alone.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Domain in reset
     - Behaviour
   * - core (``clk``)
     - ``hout_valid`` and ``hout_data`` are 0 while ``hout_clk`` keeps running (see Host
       output timing), and ``tx_data`` is 0. Configuration registers, counters, the
       target-file port, the plans, the deferred list and every decoder return to their reset
       state. The target file keeps its records and is screened as they stand. The other
       memories' contents are no longer used. ``tx_clk`` keeps
       toggling for 16 core cycles after the reset begins, so the transmitter samples an idle
       ``tx_data`` at least three times before the clock stops low. Every high phase lasts
       two core cycles. The last one starts no later than the 15th rising edge of ``clk`` in
       the reset, and ``tx_clk`` is low from the 17th. When the domain leaves
       reset, ``tx_clk`` starts again with it, and its first rising edge is on the third
       rising edge of ``clk`` after ``rst_n`` rises.
   * - ADC (``adc_clk``)
     - Nothing is written to the delay line. The core side sees no new sample and its
       decoders and period grid wait. Sample 0 is the value present at the third rising edge
       of ``adc_clk`` after ``rst_n`` rises.
   * - host input (``hin_clk``)
     - Words on ``hin_data`` are neither accepted nor counted. After the domain leaves reset,
       the input side arms only once it has seen ``hin_valid`` low and the core domain is
       ready. A packet in progress at release, or one that starts in the first three cycles
       after release, may be ignored. It is then ignored whole and not counted. The first
       packet that starts later, after an idle cycle, is accepted (``clk`` running).
   * - test (``tck``)
     - The TAP goes to Test-Logic-Reset with IDCODE selected. It leaves reset on the second
       rising edge of ``tck`` after ``trst_n`` rises and follows ``tms`` from the third. A
       BIST run in progress is
       abandoned and the functional domains are released at once, with memory contents
       undefined. In test mode a BIST run holds no functional domain in reset, because every
       reset synchronizer passes ``rst_n`` straight through, and the functional logic runs on
       what the memories return, so everything but the configuration registers is undefined
       afterwards until a reset.

Host input
----------

A packet is a run of consecutive ``hin_clk`` cycles with ``hin_valid`` high. At least one
cycle with ``hin_valid`` low must separate packets. The first word is the header, and its
bits 15 to 12 give the type.

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 70

   * - Type
     - Name
     - Words
     - Content
   * - 1
     - TARGET
     - 9
     - header bits 9:0 are the target index. Words 1 to 8 carry the 128-bit target record,
       word 1 bits 15:0 first, word 8 bits 127:112 last.
   * - 2
     - BEAM
     - 4
     - word 1 beam azimuth, word 2 beam half width (both binary angle, 65536 to a turn),
       word 3 dwell time in ticks. Starts a screen.
   * - 3
     - WRITE
     - 3
     - header bits 7:0 register address, word 1 data bits 31:16, word 2 data bits 15:0
   * - 4
     - READ
     - 1
     - header bits 7:0 register address. A register report follows.

Header bits that the table does not name are ignored.

Admission and drops:

- The length follows from the type. A packet is admitted only if the 32-word input FIFO has
  room for all of it. Otherwise the whole packet is dropped and counted in DROPS_FULL.
- A packet with an unknown type, more words than its type gives, or fewer, is dropped whole
  and counted in DROPS_MALFORMED. None of its words take effect.
- A packet takes effect only when it is complete. Packets take effect in arrival order.
- PACKETS counts packets that took effect, including a WRITE to a read-only address. A
  dropped BEAM is not counted there. An unknown type that finds the FIFO full is counted in
  DROPS_FULL.
- BEAM starts a screen only when CONTROL.screen_enable is set, no screen is running and a
  plan memory is free to fill. Otherwise it is dropped and counted in DROPS_BEAM.

Target updates during a screen. The target file has one port. During a screen every 32nd
port cycle is reserved for host writes and sequencer address reads, so at most one target
write is served per 32 core cycles. A TARGET packet takes at least 10 link cycles, so a host
that sends updates back to back during a screen fills the input FIFO. The host must keep
target updates during a screen to one per 32 core cycles on average. Bursts of up to three
TARGET packets (27 words) are absorbed by the FIFO. Beyond that, later packets of any type
are dropped whole and counted in DROPS_FULL until room is made.

Target record
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - address
     - Mode S address
   * - 24
     - valid
     - the target is screened only when set
   * - 25
     - long
     - ask for a 112-bit reply (RR = 16), else a 56-bit reply (RR = 0)
   * - 26
     - uf5
     - interrogate with UF5, else UF4
   * - 31:27
     - reserved
     - stored, write 0
   * - 47:32
     - range
     - round-trip delay at the reference time, in samples
   * - 63:48
     - azimuth
     - azimuth at the reference time, binary angle
   * - 79:64
     - range rate
     - signed, 1/256 sample per tick
   * - 95:80
     - azimuth rate
     - signed, 1/256 azimuth unit per tick
   * - 111:96
     - reference time
     - ticks
   * - 127:112
     - host data
     - stored, not used by the chip

After power-up, as after a BIST run, the records are undefined, so every record must be
written before the first BEAM.

Registers
---------

Registers are 32 bits wide. Unused bits read 0. Writes to read-only or unmapped addresses
are ignored, and unmapped addresses read 0. Counters are 16 bits, saturate at 65535 and are
cleared only by reset. A register report carries the value at the moment its assembly
starts. DROPS_DEFERRED, DROPS_PLAN and SCREEN_CYCLES are updated when a dwell's plan is
complete. PERIOD, TX_LIMIT, REPLY_DELAY and MARGIN must not be written while a screen runs.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 12 54

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x524F4353
     -
   * - 0x01
     - CONTROL
     - RW
     - 0
     - bit 0 screen_enable, bit 1 sequencer_enable, bit 2 detail (per-bit records in reply
       reports), bit 3 decoder_enable
   * - 0x02
     - PERIOD
     - RW
     - 20000
     - bits 15:0 listening period in samples
   * - 0x03
     - TX_LIMIT
     - RW
     - 16000
     - bits 15:0 last slot offset at which a period still takes a transmission
   * - 0x04
     - REPLY_DELAY
     - RW
     - 2655
     - bits 15:0 samples from the start of a slot to the reply preamble at zero range
   * - 0x05
     - MARGIN
     - RW
     - 20
     - bits 7:0 reply window margin on each side, in samples
   * - 0x06
     - THRESHOLD
     - RW
     - 64
     - bits 9:0 preamble sample threshold
   * - 0x07
     - UPLINK
     - RW
     - 0
     - bits 2:0 PC, bits 5:3 DI, bits 21:6 SD of every uplink
   * - 0x08
     - CONFIG_INFO
     - RO
     - NUM_DECODERS
     - bits 2:0 number of reply decoders
   * - 0x10
     - PACKETS
     - RO
     - 0
     - packets that took effect
   * - 0x11
     - DROPS_FULL
     - RO
     - 0
     - packets dropped because the input FIFO was full
   * - 0x12
     - DROPS_MALFORMED
     - RO
     - 0
     - malformed packets
   * - 0x13
     - DROPS_BEAM
     - RO
     - 0
     - BEAM packets dropped
   * - 0x14
     - DROPS_DEFERRED
     - RO
     - 0
     - candidates dropped because the deferred list was full
   * - 0x15
     - DROPS_RANGE
     - RO
     - 0
     - candidates whose reply window cannot fit a period
   * - 0x16
     - DROPS_PLAN
     - RO
     - 0
     - candidates dropped because the plan was full
   * - 0x17
     - DROPS_PREAMBLE
     - RO
     - 0
     - preambles that found no free decoder
   * - 0x18
     - DROPS_REPORT
     - RO
     - 0
     - reports dropped because the report queue was full
   * - 0x19
     - OVERRUNS
     - RO
     - 0
     - delay-line overruns and sample sequence gaps
   * - 0x1A
     - SCREEN_CYCLES
     - RO
     - 0
     - ``screen_cycles`` of the last dwell

Screening and packing
---------------------

A BEAM packet starts a screen of all 1,024 targets. For a dwell time T, beam azimuth B and
half width W, each valid target is predicted as follows, with e = (T - t0) mod 65536:

- range: pr = R0 + floor(rr x e / 256), clamped to 0 to 65535
- azimuth: pa = (A0 + floor(ar x e / 256)) mod 65536
- in beam when the signed 16-bit difference pa - B has a magnitude of at most W

For a target in the beam, the reply length is 2400 samples for a long reply and 1280 for a
short one, and its reply window, relative to its transmit slot, runs from
pr + REPLY_DELAY - MARGIN to pr + REPLY_DELAY + length + MARGIN (end excluded). A window that
ends beyond PERIOD cannot fit any period and the target is counted in DROPS_RANGE.

The packer fills a plan of up to 16 listening periods with up to 16 interrogations each. It
takes one candidate a cycle. For the current slot offset s, the candidate's reply window A
and its transmit interval X = [s, s + 395) are compared with every placed reply window:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Outcome of the comparison
     - Action
   * - X meets a placed window
     - deferred, and s moves to the end of the lowest-indexed window that X meets
   * - A meets a placed window, or A ends beyond PERIOD
     - deferred, s unchanged
   * - otherwise
     - committed: A is placed, s advances by 395 samples (19.75 us)

A period closes when it holds 16 windows, when s exceeds TX_LIMIT, or when the screen has
ended and deferred candidates are waiting. The next period then opens with s = 0, and the
candidates in the deferred list replay first, in order, one a cycle. A deferred candidate
that finds the 32-entry list full is counted in DROPS_DEFERRED. When the sixteenth period
closes, every candidate left is counted in DROPS_PLAN. The plan is complete when the screen
has ended and no candidate is waiting. ``screen_cycles`` is the number of core cycles from
the start of the screen to the last commit of the dwell, counted as follows:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Cycles
   * - target i read, no stall
     - in cycle i + floor(i/31), since every 32nd cycle is reserved
   * - read to decision
     - 7, and ``screen_cycles`` counts the decision cycle plus one
   * - candidate waiting in the packer's input queue
     - a candidate arrives 6 cycles after its read and is taken in for its decision in the
       cycle in which the candidate held before it is decided, or in the cycle in which it
       arrives when none is held, with any replays due taken in first; it is decided at the
       earliest in the next cycle. No read in any cycle that begins with a candidate in the queue, so from the
       cycle after the candidate arrives to the cycle in which it is taken. A period close puts
       a candidate taken in but not decided back at the head of its own queue (the deferred list
       for a replay), and it is taken in again after the close, a new candidate after the
       replays
   * - transmit hit
     - 1 more before the next decision
   * - period close
     - 2 more (3 when a transmit hit closes it). A close that the end of the screen causes
       comes 1 cycle after the last decision, or 2 when that decision deferred the only
       candidate in the deferred list, and not before the cycle in which target 1023 is or
       would be decided. A transmit hit in that last decision adds no cycle.
   * - replay
     - 1 per deferred candidate, before new candidates
   * - plan writes
     - 2 words per commit, written one a cycle. The decision waits while the two-entry write
       queue is full, or holds one entry while the commit of the cycle before enters it.
       Commits in consecutive cycles therefore stall the next decision by 2 cycles, and a
       commit 2 cycles after another by 1 cycle.

A screen with one candidate ends at 1,064 cycles, so the goal of 1,100 cycles leaves about
36 cycles for replays, closes and write stalls. With the register defaults (PERIOD 20000,
TX_LIMIT 16000, REPLY_DELAY 2655, MARGIN 20), reply windows rarely fit more than four or five
to a period when ranges are spread at random over the period, and each later period replays
every candidate that is still deferred. 95% of such dwells stay within 1,100 cycles up to 14
in-beam targets (200 draws each, 20% long replies, ``model/screen_bound.py``). Targets whose
reply windows follow each other in range order pack with almost no replays, and 40 of them
take about 1,060 cycles.

Plans, periods and uplinks
--------------------------

Two plan memories form a ping-pong pair: the packer fills one while the sequencer executes
the other. A completed plan starts at the next period boundary. A period boundary comes when
the samples counted since the last boundary (the first since reset) reach PERIOD as it
stands, so a write of PERIOD applies to the period under way, and a value below the count
already reached gives a boundary at once. The periods of a plan follow each other back to
back. When all have elapsed, the next completed plan starts at the boundary after the one
that ends the last period, so one empty period separates two plans. While
CONTROL.sequencer_enable is clear, a completed plan waits, and it starts at the first period
boundary after the bit is set. A plan completed or enabled from the cycle in which the last
sample before a boundary reaches the sequencer until the boundary sample has reached it starts
at the boundary after that one, since its first entry is read in the 5 cycles after it is
taken and samples reach the sequencer 4 to 6 cycles apart (with PERIOD 1 every sample is a
boundary, and no plan starts). While a completed plan waits, no plan memory is free to fill.
Clearing the bit lets the running plan finish, and no further plan starts until it is set
again.

Each interrogation starts at the first ``tx_clk`` period that begins after its slot time.
The sample of the slot time reaches the sequencer through the delay line and its
synchronizer, so ``tx_data`` starts the interrogation 130 to 180 ns after that sample is
captured at the ADC pins, in the third or fourth ``tx_clk`` period after it. An
interrogation whose slot comes before the one before it has ended starts when that one ends,
so with ``adc_clk`` faster than one fifth of ``clk`` the latency grows, for each interrogation
before it in such a run, by 395 times the difference of the two clock periods (about 4 ns at
200 ppm). A reply therefore arrives about three samples later than REPLY_DELAY counted from
that sample would place it, and up to about five for the last of 16 interrogations in
consecutive slots at 200 ppm. The default REPLY_DELAY of 2655 is the 95 samples to the sync
phase reversal plus the 128 us reply delay and does not include this latency, which is taken
from MARGIN. With the defaults a reply ends about 17 samples before the end of its window
instead of 20, and at least 15 samples before it in such a run.

``tx_data`` over its 395 ``tx_clk`` periods t = 0 to 394:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bit
     - Name
     - Value
   * - 3
     - frame
     - 1 for the whole interrogation
   * - 0
     - pulse
     - 1 for P1 (t = 0 to 15), P2 (t = 40 to 55) and P6 (t = 70 to 394)
   * - 2
     - control
     - 1 during P2, which goes out on the control pattern
   * - 1
     - phase
     - 0 at t = 70, toggles at t = 95 (sync phase reversal), then toggles at t = 105 + 5j
       when message bit j is 1, for j = 0 to 55

The 56-bit message is sent bit 0 first: UF (4 or 5), PC, RR (16 for a long reply, else 0),
DI, SD and AP. AP is the CRC-24 of bits 0 to 31 (generator 0x1FFF409, register cleared
first) exclusive-or the uplink address sequence of the target, which is the upper 24 bits of
the 48-bit product of the generator and the target address, with the address's most
significant bit as the coefficient of x^23 (ICAO Annex 10, Volume IV, 3.1.2.3.3.2). Replies
carry the plain address instead. For address 0x123456 the sequence is 0x1C2732. The address
of each interrogation is read from the target file between the start of the interrogation
before it in the same period (or the start of the period) and its own slot. A host write to
that target that lands before the read is used by the interrogation, and a later one by the
next interrogation of the target. UF and RR come from the plan, as the screen read the
record.

Replies
-------

A preamble is found on sample n, with k = n - 99, when sample k is the first at or above
THRESHOLD after one below it, each of the four pulse windows (samples k to k+9, k+20 to
k+29, k+70 to k+79, k+90 to k+99) has at least 8 of its 10 samples at or above THRESHOLD,
and the quiet samples between them have at most 6 such samples together. The free decoder
with the lowest index takes it. If none is free, DROPS_PREAMBLE counts. The arrival time is
the sample count of sample k. While CONTROL.decoder_enable is clear, no preamble is found or
counted. Clearing it lets a reply under way finish and be reported.

Bit i uses samples k+160+20i to k+179+20i. With A and B the sums of the sum-channel samples
in the first and second half, the bit is 1 when A > B, and its confidence flag is set when
``|A - B|`` is at least half the sum of the last preamble pulse, with the half not rounded
(``2|A - B|`` at least the sum). The reply is 112 bits long when
bit 0 is 1, else 56. Each bit's angle is the amplitude-weighted mean of the ratio over its
pulse half (the first half for a 1), truncated toward zero and saturated to 10 bits. A pulse
half whose samples are all 0 has the angle 0. The reply angle weights every pulse half the same way. The address is the CRC-24 of the bits
before the last 24, exclusive-or those 24 bits. A decoder is free again on sample
k + 160 + 20N + 8, nine samples after its last data sample, if its other buffer half is not
waiting for assembly.

A reply matches an interrogation when its arrival time lies in that interrogation's reply
window, in the period that is open on the sample where the preamble is found (99 samples
after the arrival), and its address equals the address that the target file holds for the
interrogated target when the report is assembled. Of two interrogations whose windows
contain the arrival, the one placed first matches. A window that starts before its slot
(MARGIN above pr + REPLY_DELAY) can start before its period, and then also takes a reply that
arrives before the period opens and is found after it.

Reports
-------

Reports leave on ``hout`` as 32-bit words, each sent as two 16-bit words, high half first,
on consecutive cycles with ``hout_valid`` high. One idle cycle follows every report. A report
enters the 512-word report queue only if all of it fits. Otherwise it is dropped and
counted in DROPS_REPORT.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Report
     - Word
     - Content
   * - reply
     - 0
     - bits 31:28 = 1, 27:25 decoder, 24 long, 23 matched, 22:13 target index (0 when not
       matched), 12 detail, 6:0 number of bits without confidence
   * - reply
     - 1
     - bits 23:0 address
   * - reply
     - 2 to 5
     - message bits, bit 0 in word 2 bit 31, zero after the last bit
   * - reply
     - 6
     - arrival time in samples
   * - reply
     - 7
     - bits 31:22 reply angle, 21:8 sum of the last preamble pulse
   * - reply
     - 8 on
     - with CONTROL.detail, one record per bit: bits 31:22 angle, 21:8 amplitude of the
       pulse half, 1 confidence, 0 bit
   * - register
     - 0, 1
     - word 0 bits 31:28 = 2, 7:0 address; word 1 the value
   * - dwell
     - 0 to 3
     - word 0 bits 31:28 = 3, 15:0 ``screen_cycles``; word 1 commits (31:16) and in-beam
       candidates that reached the packer (15:0), range drops not included; word 2 range
       drops (31:16) and deferred drops (15:0) of the dwell; word 3 plan drops (31:16) and
       periods used (4:0), 1 for a dwell without a commit, whose plan runs one empty period

Order. Reports enter the queue in the order in which their assembly completes. Reply
reports follow the order in which decoders finished (lowest decoder first when two finish on
the same sample). A register report or a dwell report that becomes due in the same cycle as
a reply report may come before or after it.

Host output timing
------------------

``hout_clk`` is the core clock forwarded by the chip. It is neither gated nor divided, so it
runs whenever ``clk`` runs, including reset, a BIST run and test mode. The host samples
``hout_valid`` and ``hout_data`` on the rising edge of ``hout_clk`` at the pins. A word
launched with one rising edge is captured on the next, so each half of a report word is
valid for exactly one ``hout_clk`` period.

The output registers are clocked from the same clock branch as ``hout_clk``, and every data
bit passes a fixed delay before its pad, so at the pins ``hout_valid`` and ``hout_data``
change shortly after the rising edge of ``hout_clk``. The host's budget is 5.0 ns setup and
0 ns hold against ``hout_clk`` at the pins, at the slow and the fast corner, in func and
bist. The valid window at the pins is:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Valid before the rising edge, required
     - Valid before the rising edge, run full-17
     - Held after the rising edge, required
     - Held after the rising edge, run full-17
   * - slow (1.08 V, 125 C)
     - 5.0 ns
     - 6.99 ns
     - 0 ns
     - 1.40 ns
   * - typical (1.2 V, 25 C)
     - 5.0 ns
     - 8.00 ns
     - 0 ns
     - 0.69 ns
   * - fast (1.32 V, -40 C)
     - 5.0 ns
     - 8.54 ns
     - 0 ns
     - 0.34 ns

A measured figure is the required one plus the worst output setup or hold slack of the 17
outputs in func and bist at that corner. The slack already carries the clock uncertainty
(0.3 ns for setup, 0.05 ns for hold), so the window at the pins is at least that wide.

Reset. While the core domain is in reset, ``hout_valid`` and ``hout_data`` are 0 and the
report queue is empty. The reset is asserted asynchronously, so the outputs fall at any point
of a ``hout_clk`` period. A report that is being sent is cut off. The host may capture its
last half word corrupt or not at all, and it must discard a report that ends before its
length. After the domain leaves reset, ``hout_valid`` is low on the first rising edge of
``hout_clk`` and stays low until the first half word of a new report, which is always the
high half of its word 0. Between reports ``hout_data`` holds the last half word sent, and
it is 0 from reset until the first word. A BIST run holds the core domain in reset, so the
same holds before and after it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Resource
     - Outcome
   * - target-file port
     - During a screen, 31 of every 32 cycles read the screen. In the 32nd, a sequencer
       address read goes first and a host write waits for the next reserved cycle. Outside a
       screen the sequencer read goes first, then the host write, every cycle. A host write
       and a screen read of the same target take effect in port-cycle order.
   * - plan pair
     - The packer writes only the fill plan and the sequencer reads only the executing plan.
       A BEAM that finds no free plan is dropped and counted.
   * - deferred list
     - A replay and a new deferral in the same cycle: the deferral goes to the tail, behind
       the replayed entries still waiting.
   * - report queue
     - One writer (the assembler) and one reader (the host output). A report is written
       whole or not at all.
   * - reply buffer
     - A decoder writes only its own half that is not waiting for assembly. A decoder whose
       other half is still waiting is not free.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0001.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Code
     - Instruction
     - Data register
   * - 0001
     - IDCODE
     - 32 bits, 0x1A5C1001, selected after Test-Logic-Reset
   * - 1000
     - BIST_CONTROL
     - 2 bits, applied at Update-DR: bit 0 start, bit 1 abort
   * - 1001
     - BIST_STATUS
     - 16 bits, captured at Capture-DR: bit 0 running, bit 1 done, bit 2 pass, bits 12:3
       fail per memory (target file low and high, plans 0 and 1, reply buffers 0 to 3 with
       a fifth sharing the fourth's flag, delay line, report queue)
   * - 1111 and others
     - BYPASS
     - 1 bit

A start clears done and pass. A start during a run and an abort without a run are ignored.
Start and abort must not be written together. At the end of a run done is set, and pass is
set only when the run was not aborted and no memory failed. A capture that shows done also shows the pass and
fail flags of that run. ``trst_n`` clears the whole status.

Memory BIST runs March C- on all nine memories at once through their BIST ports at 100 MHz.
While it runs the functional domains are held in reset: ``hout`` and ``tx_data`` are idle
and host words are ignored. Memory contents are undefined afterwards.
