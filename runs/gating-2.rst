gating-2: the committed clock gating and the tree through the gates, routed trial
==================================================================================

Commit 6869f2d was built to routing on 4 threads in a build folder of its own, while run
full-8 ran beside it. Sign-off's parasitics, power, clocks, slack, electrical and crossings
checks then read the routed database, before any ECO, through a copy of the configuration
that points at ``route.odb``. The ECO, fill and the rest of sign-off did not run, so this is
a trial, not a release run. The bench, coverage, mutants, lockstep, four-state check and the
early sign-off on the placed database ran in CI at 6869f2d and passed.

RTL (ff4bc85). 199 gates, 8,191 of 9,180 flip-flops behind one, synthesis area 786,685 um2
against 913,902 um2 for release 1.1, and starting utilization 50.9% against 53.7% on the same
outline. Register files take one gate for each word, so a write clocks one word.

Tree (6869f2d). Each gate is copied once for each group of at most eight of its registers
within a span of 120 um, and every copy drives one sized leaf buffer. Free-running registers
of ``clk`` and ``hin_clk`` sit below a gate cell held open by a tie cell and a leaf buffer at
the same depth. The word gates' registers lie spread along the register files' bit slices, so
the 199 gates took 2,196 copies, and most leaves drive one to four flops.

Clock cells on ``clk`` (``make clock_report`` and the tree report ``scripts/clock_levels.tcl``
on the routed database, extracted, slow corner):

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1 tree (run full-8, after the tree)
     - gating-2, routed
   * - trunk ``sg13g2_buf_16``
     - 5
     - 4
   * - upper levels ``sg13g2_buf_8``
     - 244 over six levels
     - 87 over five levels
   * - tree leaves
     - 1,318 (``buf_8``), driving registers
     - 336 (``buf_8``), driving gates
   * - gates and gate copies
     - 5
     - 2,414 (2,196 copies, 213 open gates, 5 on the host branch's level)
   * - leaf buffers below the gates
     - none
     - 2,415 (1,397 ``buf_1``, 956 ``buf_2``, 62 ``buf_4``)
   * - balance buffers ``sg13g2_buf_1``
     - 1,359
     - 1,354
   * - all clock cells
     - 3,172
     - 6,615
   * - skew, insertion delay (own clock report)
     - 0.578 ns, 3.190 ns (run full-5, final)
     - 0.715 ns, 3.406 ns
   * - power virus: total, flip-flops and clock network
     - 119.3 mW; 31.2 mW and 21.5 mW (run full-8)
     - 85.8 mW; 6.0 mW and 16.7 mW

The power figures are sign-off's classes. For run full-8 they were summed from its instance
table by the same classes, because its report had not been written when this record was.
Sign-off's clocks check passed 42 of 42 on the trial (clock slew 109 ps at the typical corner,
its own skew figure 0.685 ns), and the power virus draws 85.8 mW: memories 52.6 mW, clock
network 16.7 mW, pads 9.7 mW, flip-flops 6.0 mW and combinational cells 0.8 mW. Both power
targets of release 1.2 (at most 102 mW, and at most 38 mW for flip-flops and clock network)
are met on this routed trial, before its ECO.

Stage arrivals, slow corner, extracted: trunk output 1.08 ns, tree leaves 2.26 to 3.03 ns,
gate outputs 2.48 to 3.19 ns, register clock pins 2.69 to 3.41 ns. The spread at the tree
leaves (0.77 ns) is most of the skew, and the trim's 1,354 balance buffers answer that spread
rather than any difference between gated and free-running registers, which now sit at one
depth.

Slack on the routed wiring before the ECO: setup -0.169 ns (bist, slow), hold -0.053 ns
(fast, ``hin_data[4]`` into a scan input). Electrical: 9 slew and 3 capacitance pins over in
func, and in shift 884 scan-enable pins over the fanout limit, because each gate copy takes
its test enable from the scan-enable leaf of one of its registers, which the tree had already
filled to 8. Crossings passed 13 of 13.

After the trial the tree stage twins a scan-enable leaf buffer that the copies crowd past the
fanout limit (commit 3a13e67). Rerun to the clock tree on the same placement, it added
1,058 twins and left no signal net over 8 loads. That tree was not routed.

Open for release 1.2: the scan-enable twins on a routed tree, the tree leaves' spread and with it skew and insertion delay, the number of copies that word
gates take, the ECO on this tree, and the power targets (above). The sequencer's window match
(271 flops) is still free-running, because the four-state check elaborates that module on its
own without the gate wrapper. One mutant of the uplink address gate's enable survives, which
no bench run reaches.
