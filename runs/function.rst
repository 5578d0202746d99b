Function checks
===============

Testbench
---------

The first runs of the testbench on the RTL found these faults, each fixed in the RTL:

* Every normal result came one edge late (D + 1), with correct data. The sequencer launches each visit one edge earlier than first written (commit 9a70876).
* The March test started on the rising tck edge that leaves Update-DR instead of the falling edge in Update-DR, so with tck stopped after Update-DR the status stayed 0.
* A ``trst_n`` pulse after an odd number of starts started a March test by itself, because the asynchronous reset of a one-bit run tag looked like a toggle to the ``clk`` side.
* A start whose request was still high after a run aborted by ``rst_n`` needed further tck edges, and a start issued during ``rst_n`` ran after the reset. The TAP now raises one of two request lines at each start (commit a10d9e4).

Run ci-1
--------

``make ci`` in a clean checkout of commit 5970794 took 13 minutes at 4 threads and passed every step. Its signoff lines:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        14 of 14 items passed, 83 s
   PASS  mutants      2 of 2 items passed, 230 s
   figures: bench_pair_cycles=1035 bench_bist_cycles=6012

The lock check reads N/A there, because that checkout had no lock folder beside it. The mutant draw of gpm_part left seven survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run sees it
   * - ``u_visit.window_load`` stuck at 1
     - the window register then reloads the same samples in the split's second cycle
   * - ``enable | test_enable`` stuck at 1 in a clock gate
     - a clock gate that never closes changes power, not function
   * - ``u_edge.prefix0[475]`` stuck at 1 (bit 10 of prefix entry 31)
     - entry 31 is read only for bands past the line's end, and no winning split of the vectors has such a band with bit 10 of the total low; a directed case is needed
   * - ``u_search.compare_valid`` inverted
     - changes the partition's best outputs only between their valid pulses, which the merge never samples
   * - ``u_search.fire`` stuck at 1
     - as above
   * - ``u_ram6.request_q`` and ``u_ram7.request_q`` stuck at 1
     - extra macro reads while idle, whose data nothing uses

The partition's ``best_*`` outputs are seen only through the merge, so the two search survivors can be caught only by the partition's own bench (``tests/part``). The prefix survivor needs a directed vector whose winner reads entry 31, which is still to be written.

Run mutants-2
-------------

Four directed CUs (records 36 to 39 of ``directed.vec``) are now won by splits whose bands lie past the line end on some lines, with line totals that take every bit both ways, and the generator checks in its own cost copy that a stuck bit 10 to 14 of either total changes their result. With ``prefix0[31]`` bit 10 forced to 1 in a scratch copy of the RTL, the directed run fails at record 36, where the old vectors passed. The partition's unit bench now checks that ``best_*`` hold between ``best_valid`` pulses, which fails on survivor 99 made by hand.

``signoff run signoff/gpm_part.toml --only lock,design,bench,mutants`` on that state (commit 0f53da3) caught 44 mutants and passed its bars. The draw no longer held the prefix mutant. Six survivors remain: 0, 12, 96 and 106 for the reasons above, 92 (an inverted ``compare_valid`` delays each split's compare by one cycle within the timer's 37 spare cycles, which no port can show), and 99, which only the partition's unit bench catches, because the sign-off command runs the top's bench.

Run mutants-3
-------------

The six partition survivors of mutants-2 (0, 12, 92, 96, 99, 106) change nothing at the ports of ``gpm_top``, and the sign-off bench sees only those ports, so no testbench run can catch them. ``make formal`` (``tests/formal``) now proves each one equivalent with sby on smtbmc z3, running a mutant copy beside the original under the visit's schedule rules, which it also proves on ``gpm_part_visit`` itself. Mutants 0, 12, 92, 96 and 106 leave the partition's outputs unchanged. Mutant 99 changes the partition's result fields only between ``best_valid`` pulses, which the top's merge never reads and the partition unit bench catches. Each proof is paired with a run on an observable change that must fail with a trace, and each of those failed. All runs ended ``PASS  formal`` in 14 min 48 s on one core.

The proofs rest on three rules of the top: no line write lands on a read edge (stated in the interface), no March test runs during a visit, and after ``rst_n`` a visit reads only lines loaded since. The last is implied by the latency table of the interface but not stated in words. The proofs start from all registers at zero with ``rst_n`` low in the first cycle, and hold ``scan_en`` and ``test_mode`` low, so they cover the ``func`` and ``bist`` modes only.

``signoff run --only lock,design,bench,mutants`` on that state passed at both levels with the bars unchanged: gpm_part 28 of 30 and 16 of 20 (the same six survivors), gpm_top 29 of 30 and 18 of 20 (survivors 28, 90 and 106 of the top's own draw, not worked on). ``--only coverage`` gave gpm_part 458 of 458 lines and 162 of 162 branches, gpm_top 1,204 of 1,204 lines and 545 of 546 branches.

Coverage
--------

``signoff run --only coverage`` measured line and branch coverage over the 11 runs of the testbench at both levels (run cov-1, before any change, and cov-2, on the testbench of the commit that adds this section). Both levels already met the 90% bars before the change. Two new phases in existing runs took the top to every line and every branch but one. They come after the points where the figures are taken, so ``pair_cycles`` and ``bist_cycles`` are unchanged.

.. list-table::
   :header-rows: 1

   * - level
     - lines, cov-1
     - branches, cov-1
     - lines, cov-2
     - branches, cov-2
   * - gpm_part
     - 100% (458)
     - 100% (162)
     - 100% (458)
     - 100% (162)
   * - gpm_top
     - 99.7% (1,196 of 1,200)
     - 96.7% (526 of 544)
     - 100% (1,200)
     - 99.8% (543 of 544)

The ``bist`` run now also walks the TAP through Pause-IR, Pause-DR, both Exit2 states and the capture states left with ``tms`` high, checks a 64-bit IDCODE shift with two pauses, and checks that an empty BIST_CTRL scan starts no run and an empty IR scan loads BIST_STATUS. The ``resets`` run now checks that with ``test_mode`` high, ``rst_n`` drops ``mc_ready`` after one ``clk`` edge, which only the synchronizer bypass can do. Each phase was seen to fail on a copy of the RTL with a fault in the logic it covers.

The one branch left is the ring node's wait for an earlier acknowledge to drop before a new commit (``gpm_ring_node``, the ``else`` of the ARM state). Only a ``ring_rst_n`` pulse of one cycle reaches it, which is shorter than the 4-cycle minimum in the interface specification, so it has no test and no exclusion. The mutant bars still pass at both levels with the new phases (gpm_part 28 of 30 and 16 of 20, gpm_top 29 of 30 and 18 of 20), and no extra mutant of the draw is caught by them.
