Design review
=============

The plan was reviewed against the requirements before design work began. Each row gives a
case that fails, worked through step by step, with its severity, the fix taken into the
specification and the test or run that covers it. Rows R1 to R13 come from the first
review of the plan. Rows S1 to S4 come from a second reading of the plan and were checked
against the design as built. Rows CR-1 to CR-5 review the change to the host output and the
outline after the first full pass, rows P1 onwards the restructured packer loop, and rows
PR-1 to PR-4 the clock gating of release 1.2.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the ADC clock 50 ppm slow against the core clock, a unit that spends exactly five
       core cycles a sample loses one sample in 10,000 and overruns the 256-word delay line
       after about 83 ms. The two-stage Gray synchronizer also presents samples 4, 5 or 6
       cycles apart.
     - serious
     - Every per-sample schedule fits in four core cycles and is started by the synchronized
       write pointer. The ADC clock tolerance is stated as 200 ppm either way.
     - bench runs ``adc_fast`` and ``adc_slow`` (500 ppm each way): replies as at the nominal
       clock and no overrun counted
   * - R2
     - The target file has one port. A screen needs 1,031 port cycles, and target updates at
       link rate ask for a write every 9 cycles, so host priority stretches the screen to
       about 1,160 cycles and screen priority loses updates.
     - serious
     - Every 32nd port cycle of a screen is reserved for host writes and sequencer reads. The
       update rate during a screen is bounded in the interface specification, and packets
       beyond the bound are dropped whole and counted.
     - bench run ``workload`` (updates at the bound, ``FIGURE screen_cycles``) and
       ``host_limits`` (updates over the bound, drop count)
   * - R3
     - A transmission was never compared with replies already placed: a target at 10 NM in
       slot 0 replies from about 256 us, and slot 12 of 19.75 us slots transmits from 237 to
       257 us, on top of that reply.
     - serious
     - The packer compares the candidate's transmit interval with every placed reply window
       in the same cycle as the reply-window comparison.
     - bench run ``packer``; placed timing of the packer loop
   * - R4
     - The deferred list had no storage and no cycle budget. Keeping it in the single-port
       plan macro needs a read and a write in every replay cycle.
     - serious
     - A 32-entry flip-flop FIFO in the packer. A full list drops and counts, replays count in
       ``screen_cycles``, and the specification states the in-beam bound for 1,100 cycles.
     - bench runs ``packer`` (overfilled list) and ``workload``
   * - R5
     - Long uplinks (UF20 and UF21) carry a 56-bit message field that nothing stores.
     - minor
     - Only short uplinks (UF4 and UF5) are sent. The RR field asks for a 56-bit or a
       112-bit reply.
     - uplink comparison against the reference model in bench runs ``packer`` and
       ``workload``
   * - R6
     - BIST entered in mid-traffic: the delay line's port A enable is an ADC-clock register
       and stays high through a change of the BIST enable, against the macro datasheet. The
       sequencer would also read March data from a plan macro and key the transmitter with it.
     - serious
     - The BIST engine holds all functional domains in reset for the whole run, with 16-cycle
       guards around each change of the BIST enable. Contents are undefined after BIST. The
       delay line is read back through port B only.
     - bench run ``bist``
   * - R7
     - A reset that releases on word 5 of a 9-word packet admits words 5 to 9, the parser
       takes a rate word as a header, and framing is never regained. An overflow drop does
       the same.
     - serious
     - The packet is the unit of transfer: an idle cycle between packets, the input side arms
       only after it has seen ``hin_valid`` low, a packet is admitted only when all of it
       fits, and dropped packets are counted.
     - bench runs ``resets`` (release in mid-packet and a packet in the first cycle after
       release) and ``host_limits``
   * - R8
     - In shift mode the reset synchronizer flops shift scan data, and the first zero that
       reaches a second stage resets its domain and clears six chains in mid-shift.
     - serious
     - In test mode each reset synchronizer passes ``rst_n`` straight to its domain. The
       crossing configuration lists that path for the test modes with its reason.
     - scan shift simulation through every chain
   * - R9
     - ``tx_data`` was timed only against ``tx_clk``, which shift mode does not create, so the
       transmitter outputs had no constraint in that mode.
     - minor
     - In shift mode the transmitter outputs are plain outputs timed against ``clk``.
     - sign-off timing in mode ``shift``
   * - R10
     - Host output timed from the clock pin: the balanced tree gives the output registers
       about 2.5 ns of insertion delay, and 0.15 + 2.5 + 0.36 + 0.42 (scan mux) + 3.43 (pad
       into 5 pF) misses 4.7 ns by about 2.4 ns.
     - serious
     - First fixed by counting the budget from the mean clock arrival at the registers,
       which hid the insertion delay from a host with only a board copy of ``clk`` (S1).
       Replaced by the forwarded ``hout_clk`` with the budget at the pins (CR-1). The output
       registers sit at their pads, chains 0 to 5 end on them, and the other two chains leave
       through the transmitter pads.
     - sign-off port budgets at the pins and output hold at both corners in ``func`` and
       ``bist``
   * - R11
     - The target-file channel of 784 by 220 um leaves 125,500 um2 inside the halos against
       about 130,000 um2 of predictor, packer and read registers before the clock tree and
       repair.
     - serious
     - A channel of about 330 um. The predictor may spill out of its west mouth.
     - first placed run, per-region density from the floorplan check script
   * - R12
     - The 702.83 um delay line does not fit a 720 um west band with halos. Turned on its side
       it leaves the decoders 144% of their space.
     - serious
     - A west band of about 880 um, the front end in its first 120 um, the delay line
       unrotated with its pins toward the decoders.
     - floorplan check script (macro positions, orientations, halos) and the first placed
       run
   * - R13
     - The die was taken as 2,200 um, but the platform places the pad rows 140 um inside the
       die edge, so the die is about 2,480 um before fillers.
     - minor
     - The die is stated as about 2,500 um and the core as about 1,800 um.
     - floorplan check script

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The host has no forwarded clock for ``hout``, so its natural sampling clock is the
       board copy of ``clk``. With the allowed 3.5 ns of insertion, data reaches the pins at
       3.5 + 0.36 + 3.43 = 7.29 ns, and the host's 5.0 ns makes 12.29 ns in a 10 ns period.
       The check from the mean clock arrival reports about 0.7 ns of slack all the same.
     - serious
     - A forwarded ``hout_clk`` on the east side, second pad from the northeast corner,
       with the host output budget timed at the pins against it. The change to the port
       list and the pad plan had its own review (rows CR-1 to CR-5).
     - ``scripts/host_output_pin_timing.tcl`` read -2.997 ns against the clk pin on run
       full-1 and -2.218 ns on run full-3 and is retired with the change. Sign-off port
       budgets of ``hout_valid`` and ``hout_data`` against ``hout_clk`` in ``func`` and
       ``bist`` at both corners
   * - S2
     - The slot offset advanced only on a commit. Seven targets 50 us apart commit at 0 to
       120 us, their replies start at 142.75 us, and the next transmission (140 to
       159.75 us) meets the first reply. Every later candidate is then tested at that same
       offset and rejected, so the period closes with 7 of 16 windows and the deferred list
       overflows.
     - serious
     - When the transmit interval meets a placed reply window, the slot offset moves to the
       end of the lowest-indexed such window in the same cycle and the candidate is deferred.
     - bench run ``packer`` (the same seven targets, reference model with the rule)
   * - S3
     - The ``tx_clk`` divider was held in reset with the core domain. A reset in the middle
       of P6 sets ``tx_data`` idle but stops ``tx_clk``, so the transmitter never samples the
       idle value and the carrier stays on for as long as the reset lasts.
     - serious
     - The divider has its own stop, 16 core cycles after the chip reset or the BIST hold
       begins, and its own reset one cycle later, while ``tx_data`` goes idle at once. At
       least three rising edges of ``tx_clk`` carry the idle value, and the stop lets the
       last high phase run its two cycles before the clock stops.
     - bench runs ``resets`` and ``bist`` (a receiver clocked by ``tx_clk`` samples idle),
       extra bench ``rocs_tx_clock_tb`` (pulse widths at every phase of the reset)
   * - S4
     - The power workload cannot access every macro each cycle from the ports: a decoder
       writes one record a microsecond, and the report path reads at most half a word a
       cycle. The static drop would then be judged at a current well below the one the
       requirement defines.
     - serious
     - The power of an access every cycle is added to each macro from its Liberty access
       energy in the sign-off power setting, on top of the simulated activity of the power
       workload, which keeps every decoder busy and the packer at full rate.
     - sign-off checks ``power`` and ``ir``

Changes after the plan
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A plan entry of one 32-bit word cannot carry the target index, the slot offset and the
       reply window that the sequencer needs to match replies.
     - serious
     - Two words per entry. Sixteen periods of sixteen entries still fill the 512-word plan
       memory.
     - bench runs ``packer`` and ``workload`` (uplinks and matched replies)
   * - C2
     - Window tables of the open and the previous period in flip-flops cost 13,700 cells, and
       a decoder that claims a second reply before its first report is matched overwrote the
       first record.
     - serious
     - The window is searched in the plan memory when a decoder claims a preamble, and each
       decoder keeps a two-entry queue of records. The address is compared from the target
       file when the report is assembled, and uplink addresses are read before each slot.
     - bench runs ``packer`` (an address changed between claim and report, a reply late in a
       window) and ``workload``
   * - C3
     - At four decoders the first synthesis counted 60,900 cells against about 31,000 planned,
       and the core grows to keep 53% utilization.
     - minor
     - ``NUM_DECODERS`` is 3, the setting nearest the plan. Three overlapping replies resolve,
       a fourth preamble is counted in DROPS_PREAMBLE.
     - bench runs ``replies`` and ``power_virus``
   * - C4
     - The packer spends cycles beyond one candidate a cycle (transmit hits, period closes,
       two-word plan writes), so 40 in-beam targets at random ranges take about 1,190 cycles.
     - minor
     - The interface specification states each cost and the bound of 14 in-beam targets at
       random ranges for 1,100 cycles.
     - bench run ``workload`` (``FIGURE screen_cycles``), ``model/screen_bound.py``

Change after the first full pass
--------------------------------

The host output gained its forwarded clock ``hout_clk``, the scan enable moved onto
``hin_data[8]`` under ``test_mode``, the east IO supply pad north of the core pair moved into
the south site that ``scan_en`` had, and the outline was fixed. The change was read against
the requirements, the plan and the locked limits before it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - ``hout_clk`` and the data leave one clock branch through the same 16 mA pad. A falling
       data bit reaches its pin at about 3.57 ns and the rising clock at 3.82 ns at the slow
       corner (1.29 against 1.63 ns fast), so hold at the host misses by 0.3 to 0.4 ns before
       leaf skew. Sampling on the falling edge instead misses setup by about 1 ns.
     - serious
     - Each of the 17 host output bits passes three ``sg13g2_dlygate4sd3_1`` cells
       (``rocs_output_delay``) between its register and its pad, about 0.8 ns at the fast
       corner against at least 0.4 ns plus leaf skew, and about 2.1 ns at the slow corner
       against at most 3.7 ns. The registers and the forwarding buffer hang on the leaves of
       one clock branch of their own. The host samples on the rising edge of ``hout_clk``.
     - sign-off output setup and hold of ``hout_valid`` and ``hout_data`` against
       ``hout_clk`` at both corners in ``func`` and ``bist``; the bench's receiver clocked by
       ``hout_clk``
   * - CR-2
     - The requirements give the host output no forwarded clock, so a host without
       ``hout_clk`` misses by about 1.8 ns against its board clock.
     - not taken
     - Row S1 proposed the forwarded clock as the fix for that very miss. The 5.0 ns budget
       stays and now includes the insertion delay that the mean-arrival budget left out, so
       nothing is eased. The interface specification states the pin, the sampling edge and
       the valid window.
     - interface specification, Host output timing; pinout
   * - CR-3
     - With 24 east pads the east core supply pair would move one site, against the
       requirement that core supply pads keep their positions.
     - minor
     - 23 pads a side are kept. The east IOVdd pad north of the core pair moves into the
       south site that ``scan_en`` had, and the east VDD and VSS keep the 20th and 21st
       sites from the northeast corner.
     - floorplan check (supply pads and core supply east)
   * - CR-4
     - A die-area goal with only a maximum passes any smaller outline with other pad
       positions.
     - minor
     - The goal has a minimum too (7,139,000 to 7,140,000 um2), and the floorplan takes the
       2,672 um die and gives the core all that the pad ring leaves.
     - sign-off goal ``die_area_um2``
   * - CR-5
     - Row R10 still gave the mean-arrival budget as its fix.
     - minor
     - Row R10 names the forwarded ``hout_clk`` and the budget at the pins. The registers
       stay at their pads and chains 0 to 5 still end on them.
     - this table

Packer loop restructured for timing
-----------------------------------

The stage-6 compares of the next candidate are formed a cycle early, once for each outcome
of the current decision (see the specification, Packer pipeline). A separate reading of the
change against the requirements, the plan and the specification worked the cases below cycle
by cycle through the new RTL and found no failing case.

The lockstep testbench (``tests/lockstep_tb.sv``, run by ``scripts/lockstep.sh``) drives the
packer and its version before the change (``tests/rocs_packer_previous.sv``) with identical
constrained-random candidates from a model of the predictor that keeps to the credit, the
reserved cycle and the range drop, and compares every output port in every cycle. The
previous version takes window starts as two's complement as the packer does, so the two
differ only in the stage-6 pipelining. Seeds take turns among four window patterns (random,
range order, a coarse grid of ranges, reply delays at or below the margin, which start windows
before their slots), restarts in mid-dwell and register writes, and registers without reset
start from random values. A seed fails on the first difference, and also when it completes no dwell or
commits nothing. The script then applies each planted fault in ``tests/cases/lockstep`` to a
copy of the packer and fails unless the lockstep shows it at the ports. CI runs 16 seeds of
200,000 cycles and a four-state mode of 8 seeds in Icarus (``make lockstep``). The long mode
(``scripts/lockstep.sh --seeds 3800 --cycles 200000``) passed 3,800 seeds and caught all
eleven faults in 473 s on 4 jobs, on the packer as it stands since commit 49c5919.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Case worked
     - Severity
     - Fix
     - Covered by
   * - P1
     - Back-to-back commits, the second candidate compared against the window placed in the
       cycle before.
     - none found
     - none needed
     - lockstep, fault ``newest_window_reply``; bench runs ``packer`` and ``workload``
   * - P2
     - A commit, a transmit hit (jump), a commit.
     - none found
     - none needed
     - lockstep
   * - P3
     - A jump with a candidate loaded at once, or in the cycle after the jump.
     - none found
     - none needed
     - lockstep, fault ``jump_source``
   * - P4
     - A hold between commits (write stall, held candidate keeping its sums), and a hold right
       after a commit.
     - none found
     - none needed
     - lockstep, fault ``held_sums``
   * - P5
     - A period close with a candidate in stage 6, sent back to the head of its own queue
       (new or replay).
     - none found
     - none needed
     - lockstep, faults ``input_takeback_front`` and ``replay_takeback_front``; bench run
       ``packer``, whose third dwell closes periods with a new candidate in stage 6 and entries
       queued behind it (it fails on the take-back register's surviving mutant applied by hand)
   * - P6
     - ``plan_start`` with a candidate or queue entries in flight, outside the protocol.
     - none found
     - none needed
     - lockstep with restarts in mid-dwell on half the seeds, faults ``restart_step_transmit``
       and ``restart_hold_transmit``
   * - P7
     - The 16th window and the close that follows.
     - none found
     - none needed
     - lockstep, windows in range order on a quarter of the seeds
   * - P8
     - A replay taken while the previous cycle's deferral is pushed, and a push into an empty
       or one-entry deferred list.
     - none found
     - none needed
     - lockstep, fault ``replay_push_bypass``
   * - P9
     - The deferred list full when a replay is taken, full-list drops, a close that sends a
       replay back while a deferral is pushed.
     - none found
     - none needed
     - lockstep
   * - P10
     - The input queue empty and refilled, a candidate taken straight from the input, seven
       entries plus an arrival at a close.
     - none found
     - none needed
     - lockstep, fault ``input_arrival_bypass``. Seven entries and an arrival at a close with
       the candidate sent back would need a ninth entry in the eight-entry queue, so that last
       case lies outside the protocol and the lockstep never reaches it
   * - P11
     - A transmit interval that meets the window placed in the cycle before (short reply
       delay).
     - none found
     - none needed
     - lockstep with short reply delays, fault ``newest_window_transmit``
   * - P12
     - No unknown decision after reset, although the new result and source registers take
       no reset.
     - none found
     - none needed
     - lockstep from random start values and its four-state mode in Icarus
       (``scripts/lockstep.sh --four-state``, where fault ``write_word_reset`` shows as an
       unknown port); ``make xcheck``
   * - P13
     - Two parts of the new logic could not change the outcome within the protocol: the
       slot select at the start of the transmit interval, and the restart clear of the
       commit-side transmit results.
     - minor
     - The start select was removed (the stretch from ``slot`` to ``slot_step`` has just been
       found free after a commit). The restart clear stays, because without it a
       ``plan_start`` in mid-dwell, outside the protocol, changed the decisions.
     - lockstep with restarts in mid-dwell, fault ``restart_step_transmit``; the removed start
       select, put back as a patch, showed no difference in 16 seeds
   * - P14
     - All nine bench runs, new packer against the previous one.
     - none found
     - none needed
     - bench, identical logs, ``FIGURE screen_cycles 1087``

Clock gating
------------

Release 1.2 clocks every register group with a load enable through a gate (see the
specification, Clock gating and Clock tree). The cases below were found in the plan's clock
gating before the RTL and the tree were written. The last column names only what has run so
far, and says what has not.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - With the hold multiplexers gone and every gate's test enable on ``test_mode``, each
       gated register loads every cycle while ``test_mode`` is 1 and the scan enable is low.
       The bench's ``bist`` run does this: the parser's read pointer and the input side's
       write pointer count every cycle, ``period_samples`` reloads, and PERIOD reads wrong
       after BIST.
     - serious
     - Every gate's test enable is the scan enable (``test_mode`` and ``hin_data[8]``), which
       the core takes as its input ``scan_enable``, so capture and BIST keep the functional
       enables. The flow refuses a gate whose test enable is on another net.
     - bench run ``bist`` on the RTL; on runs full-11 and full-12, scan shift through the 8 chains of the
       final netlist (``make scan_shift``, 0 bits wrong) and sign-off's crossings check in
       every mode (13 of 13); test ``scan_enable`` of the gating bench (``make
       gating_bench``)
   * - PR-2
     - A gate that is shut during reset leaves its registers at their random start in gate
       simulation. The input side's write pointer behind ``write_word`` keeps a random value
       in about half the starts, and registers with non-zero reset values keep theirs.
     - serious
     - Every gate's enable includes its domain's synchronized reset.
     - four-state check (``make xcheck``); sign-off's gate simulation of the synthesized and
       final netlists of runs full-11 and full-12, from three random starts and from all ones (18 of 18)
   * - PR-3
     - ``sg13g2_slgcp_1`` is drive strength 1 and cannot be sized. Driving a leaf of eight
       scan flops (about 41 to 45 fF) gives 175 to 190 ps of clock slew at the typical corner,
       against 150 ps.
     - serious
     - Each gate is copied once for each group of at most eight of its registers, and each
       copy drives one leaf buffer, with loads within one register of each other.
     - sign-off clocks check on run gating-2 (42 of 42, clock slew 109 ps at the typical
       corner) and runs full-11 and full-12 (42 of 42)
   * - PR-4
     - A skew target of 0.45 ns cannot be reached as written. Every tree so far measured
       0.504 to 0.779 ns after trimming, gate delay spreads about 0.19 ns with its load, and
       a second gate in series behind a unit gate would lengthen the latest branch. A 3.2 ns
       insertion target left 10 ps.
     - serious
     - At most one gate per register, with unit enables folded into it. Free-running
       registers sit below an open gate and a leaf buffer, at the same depth as the gated
       ones. Leaves are sized, the trunk and the upper levels are kept, and balance buffers
       trim the rest. The targets are release 1.1's skew and insertion delay.
     - project clock report on the final databases of runs full-11 and full-12 (skew 0.467 ns, insertion delay
       2.996 ns, against 0.578 and 3.190 ns of run full-5 and 0.440 and 2.978 ns of run
       full-9); ``make gate_hold`` on the same databases (worst gated hold +0.075 ns at the fast
       corner in func, shift and bist)
