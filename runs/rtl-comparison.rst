Comparison of the final netlist with the RTL
============================================

Sign-off's ``rtl`` check reads the RTL without optimisation, pairs its registers with the
final netlist's by name and proves each register's next state, each output and each macro
input. A point that the proof leaves undecided is settled by 64 random runs of 20,000 cycles
instead. If the first reading does not end within its time-out, the check reads the RTL
again with optimisation, which merges registers of equal value under names of its own.

Run full-5 passed it in 1,286 s with two points, ``range_step[23]`` and ``range_step[24]`` of
the predictor, left to the random runs. A whole run of the same commit on a second machine
ran out of time on the first reading and failed on the optimised one: 693 registers differed
and 16 registers of the RTL had no partner. Among them were the top bits of three Gray
pointers, the decoders' reply-buffer write enables, ``cand_start[0]`` and ``range_step[24]``,
every one a register that synthesis had merged with a twin of the same value.

Runs cmp-1 and cmp-2
--------------------

Both read run full-5's finished database (commit 00377b6) with the check alone (``--only
rtl``, run cmp-1) and beside the gate simulation and the mutants at ``-j 8`` (``--only
rtl,gatesim,mutants``, run cmp-2, stopped once the comparison had ended). During cmp-2 the
machine also ran a placement on 8 threads and other simulations, so the load average rose
from 2 to 22 on 15 cores. Phase times are taken from the check's files and are good to a few
seconds.

.. list-table::
   :header-rows: 1

   * - Phase
     - cmp-1, alone
     - cmp-2, under load
   * - reading the RTL
     - 9 s
     - 14 s
   * - proof up to the last ABC call
     - 69 s
     - 583 s
   * - random runs for the two open points
     - 130 s
     - 270 s
   * - whole check
     - 207 s
     - 895 s

The proof and the random runs execute in one thread of the sign-off command's own process,
whose other threads supervise the remaining checks. Sampled over 10 s intervals during the
random runs of cmp-2, that thread took 37% to 47% of one core, while the command's simulations and the placement
kept every core busy. The check therefore slows in proportion to the whole run's load, and
most of its time alone went to the random runs, which two undecided points made necessary.
The time-out that the second machine met was not seen here.

Fix
---

- The product of a signed 16-bit rate and a 16-bit elapsed time fits in 32 bits, so its bits
  31 and 32 equal its sign, which is the rate's sign bit for any non-zero elapsed time. An
  exhaustive check over all 2^32 operand pairs found no exception. ``range_step`` now holds
  one sign bit formed from the operands, and the multiplier stops at bit 30. The function at
  every port is unchanged.
- Synthesis marks every flip-flop ``keep`` before generic synthesis, so no register is
  merged with a twin, and each keeps its RTL name. The netlist has 9,180 flops against
  9,168 before, and the synthesised cell area is 913,902 um2 against 913,795 um2.
- Patience stays at 4.

Run cmp-3
---------

Commit 3840e72, synthesised and placed, compared by a copy of the sign-off configuration that
points at the placed database (``--only rtl,crossings,equiv``, ``-j 4``) while benches and
mutants ran beside it::

    PASS  rtl          6 of 6 items passed, 52 s
            pass registers: 9127 of 9127 registers' next states proved equal to the RTL
            pass macros: 1966 of 1966 macro inputs proved equal to the RTL
            note: compared only with test_mode = 0

Nothing was left to random runs, and ``points.txt`` was empty. Equivalence with the
synthesised netlist (9,180 of 9,180 registers) and the crossings (13 of 13) passed, and the
bench (15 of 15), coverage (98.5% of lines, 95.4% of branches) and mutants (27 of 30 and 20
of 20, the same three survivors as run full-5) passed on the changed RTL. The result inside
a whole run is in the record of run full-6.

Inside the whole run of full-7
------------------------------

Run full-7 was stopped by a machine shutdown later, during DRC, and its reports went with
the machine, so the lines below were read from its console. Sign-off started at 21:26:23. The comparison wrote its first reading of the RTL at 21:27:44,
handed the miter to ABC at 21:41:42 and passed at 21:43:41, 1,038 s into the run, with an
empty ``points.txt`` and no second reading in its folder::

    PASS  power        6 of 6 items passed, 918 s
    PASS  routing      6 of 6 items passed, 980 s
    PASS  rtl          6 of 6 items passed, 1038 s
            note: compared only with test_mode = 0

The proof that took 27 s alone on the placed database (cmp-3) took 14 minutes here, and it
ended within a second of the power check. Both run in the sign-off command's own process, so
the comparison still depends on what else that process is doing, though far less than
before. In run full-6 the same comparison ended 510 s into the run. The time-out of the first
reading is not printed by the command. The failing run on the second machine moved to its
second reading 42 minutes after the start, against the 17 minutes that the comparison took
here, and patience stays at 4.

Inside the whole run of full-8
------------------------------

Run full-8 built 4cb1cf2 from a clean clone into an empty folder. The comparison wrote its
first reading of the RTL at 01:46:58, a minute after sign-off started, handed the miter to
ABC at 02:09:44 and passed at 02:21:22, 2,187 s into the run, with an empty ``points.txt``
and no second reading in its folder::

    PASS  rtl          6 of 6 items passed, 2187 s
            note: compared only with test_mode = 0

A routed trial's sign-off checks on 4 threads and CI ran on the machine at the same time, and
the comparison took twice as long as in run full-7. It ended six minutes before the time at
which the failing run on the second machine fell back to its second reading. Patience rises
from 4 to 6 on main after the release commit, beside the fix at the cause in 3840e72.
