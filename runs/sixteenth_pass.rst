Sixteenth pass: the patch stage in the build, kept off the clock tree's global routes
======================================================================================

Run sig-13 (fifteenth pass) showed that the post-route patch stage mends the top's three causes on sig-12's routed layout (drop, clock-pin slew, port slew) and breaks hold at FF. This pass found why, reworked the stage so that it keeps the clock tree's routes, put it into the top's build chain, and ran it. No layout of the reworked stage has a sign-off verdict at the end of the pass: the one run that judged such a layout lost its verdict with its machine, and the rebuild on the new machine had not reached the top's patch stage when this record was written.

The cause of sig-13's hold misses
---------------------------------

The stage's global-route round (``global_route -start_incremental`` and ``-end_incremental``) routed every net of a moved cell again, and it gave ``net13040``, the 16-load net of ``wire13041`` whose loads include six of the moved macro clock buffers, a new route. Delay calculation on the extracted wires of ``6_eco.odb`` and ``6_patch.odb`` of sig-13, at FF (probe scripts in a scratch folder, not committed):

- ``wire13041`` to the clock gate of ``u_store.u_bank10``'s write clock: 58.1 ps of wire before the patch, 90.2 ps after it.
- On the branch net of ``wire13018`` the delay to ``clkbuf_leaf_2_clk`` fell from 40.4 to 21.1 ps.

The store registers behind those gates then captured late against their launching registers, which is the 36 hold misses that sig-13 read at FF (up to 21.2 ps at ``u_store.u_bank6.raddr_q[5]_reg/SI``). The tree's balance had been timed on the old routes, and no step of the stage timed the new ones.

The mend
--------

- Commit 2c633d2: the stage runs no global-route round. The nets of moved and new cells keep their global routes, and the stage adds guides that bridge them to the pins' new gcells (a via stack M1 to M4 over each moved pin, and rectangles on M2 to M6 from there to the nearest guide of the net's old route); a net without guides gets guides over all its pins. After the detailed route three sessions of their own extract the patched wires (``6_2_patch.spef``), write the slow corner's constraints with the port reference pins, and then time all three repair corners and mend setup, slew and hold by flavor swaps, with the post-route repair's margins and its 10 ps setup guard on the partition clock pins. The top's final stage reads ``6_patch.odb`` (``FINAL_DB``), so the stage is part of the build chain; the partition's reads ``6_eco.odb``.
- Commit dd4f6e8: each pin of a moved or new cell gets the via stack over every gcell of its pin box, and the stage fails before the detailed route on any pin of a touched net that has no guide on its layer over one of its shapes. That check was seen to fail on 116 pins of a copy of the stage with the bridges left out, and to pass with them. The four pending rows of the top were removed in the same commit; this pass puts them back (below).
- Commit c91400f: a net of one pin gets no guides and no pin check.
- This pass: the rule for clock sinks. The stage buffered a list of named registers; it now feeds every register whose clock net also drives clock buffers and whose pins span more than 50 um, the tree builder's cluster diameter, through a buffer of its own (``patch_branch_span``). A register is a cell with a ``CLK`` pin whose outputs drive no clock net, so clock gates are left out. As a probe, a scratch copy of the selection run on the partition's clock-tree database of run sig-15 (which has no patch stage of its own) took ``u_accum.bank[1042]_reg``, on a 69.6 um net beside 8 clock buffers, and left ``u_accum.bank[700]_reg``, on a 27.9 um net beside 10.

A trial of the swap session alone on sig-13's patched database (before commit 2c633d2, scratch copy) took hold at FF from -21.2 to -11.8 ps in about 10 minutes, slowing 310 cells: flavor swaps alone could not mend a rerouted tree, which is why the stage now keeps the routes.

Runs
----

- patch-2, at commit 2c633d2 on sig-12's build (``make signoff THREADS=8``, working checkout): the partition's sign-off passed again; the top's patch stage stopped in the detailed route after about 25 minutes on DRT-0222 at ``clkbuf_leaf_0_clk/Y``.
- patch-3, at commit dd4f6e8, the same command: the same stop, after 134 s. The first reading of it, a pin box whose centre lies off its metal, was wrong: ``clkbuf_leaf_0_clk`` is a leaf buffer that the tree had left without loads, so its output net has one pin, and the bridge had given that net guides that the router could not use. Commit c91400f leaves such nets alone.
- sig-14, at commit c91400f on sig-12's build (``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, working checkout, started at 05:58). The patch stage found the 57 clock cells in the rail stubs (one took one retry round), added ``clkbuf_patch_0`` for ``u_rst_sync.u_sync.q_reg``, gave ``clknet_patch_0`` guides over its pins, bridged 116 pins on 80 nets, left no pin of a touched net unguided, and routed 89 nets again with 0 router violations after the detailed router's passes (635 violations after the first, 315 after the second), about 45 minutes of routing, no wire above M7, and each of the 9 north port nets about 111 um on M7 and under 1 um below it. Its own timing, with the 10 ps partition guard, read -1.6 ps of setup and +5.2 ps of hold before the swaps, and -1.6 ps (TNS -4.0 ps) and +6.0 ps after them (one cell slowed). The partition's sign-off passed. The top's sign-off ran, but the machine was replaced before its verdict or its reports were read, and its build folder and logs are gone; the figures above were read from the stage log during the run. The run's figures file, recovered uncommitted with the checkout, holds for the top a setup slack of 8.4 ps, a hold slack of 11.7 ps, 333.58 mW and 579,787 um of wire; the run's verdict is not known, so the tree claims nothing of it and ``runs/signoff.csv`` keeps sig-12's figures.

The state left for the top
--------------------------

With no judged layout of the present build chain, the tree holds the last judged one: ``signoff/pending`` holds the four items that sig-12's layout (commit 6f64dee) fails, with their figures, and the README and the specification say that the top's final stage reads ``6_patch.odb``. On a layout that meets them, those rows must go, since sign-off fails a pending row that nothing misses.

The comment on ``north_strip`` in the top's settings, which said that the strip's rows take the north ports' buffers, now says that the strip holds no rows; the file is an input of every top stage, and this pass rebuilds the top.

Run sig-15
----------

The build folder of sig-14 was lost with its machine. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` started in the working checkout at 23:21 from an empty build folder (commit c91400f, with the top's settings, the patch stage and its rule of commit a047fd4, committed before the top's stages started), to build both levels from synthesis and judge them.

A probe of the rule on a top clock tree was tried beside it: the top built to placement in a scratch build folder on the placed partition's views (``make cts LEVEL=gpm_top PART_VIEWS_FROM=abstract THREADS=6``). Its tree stage stopped on ``FAIL gpm_top tree: the slow partition view gives 3003.13135 ps of clock latency, over the 943.000000 ps period``: the placed partition has no clock tree, so its view's clock latency is that of the unbuffered clock net, and the stage's own check refused it. No top tree was built, and the rule has not been seen on a top tree.

.. list-table:: Stage times, seconds (sig-12's from the fourteenth pass)
   :header-rows: 1

   * - run, level
     - synthesis
     - placement
     - tree
     - route
     - post-route repair
     - final
   * - sig-12, gpm_part
     - 50
     - 253
     - 305
     - 2,392
     - 2,959
     - 509
   * - sig-15, gpm_part
     - 134
     - 571
     - 833
     - 6,336
     - 6,642
     - 934
   * - sig-12, gpm_top
     - 28
     - 688
     - 266
     - 4,183
     - 5,615
     - 1,059
   * - sig-15, gpm_top
     - 56
     - 1,111
     - 470
     - running at 04:30
     - 
     - 

The partition's stages took 1.8 to 2.7 times as long on this machine as in sig-12, partly beside the 6-thread probe and two CI runs (``.ci/run`` on clean clones of commits a047fd4 and 9537375, 29 and 30 minutes, both passed), and the top's first stages 1.6 to 2.0 times. At that rate the top's stages to GDS, patch stage included, take about nine hours, and its sign-off about two more, so the rebuild of both levels with their sign-off does not fit one working session here; it needs a session that finds this build folder again, where the same command goes on from the first stage not done.

The partition repeated sig-12's figures on the new machine (its layout was not compared byte for byte with sig-12's, whose build is gone). Its post-route repair ended at +7.9 ps of setup and +8.0 ps of hold, its final stage read the same slacks as sig-12's, and its sign-off gave SIGNOFF PASS with 28 checks passed, drop 0.276% (``VDD``) and 0.21029% (``VSS``), setup +7.853 ps at SS and hold +7.973 ps at FF; ``--record`` wrote its 14 figures to ``runs/signoff.csv`` and left the file as sig-12 had written it (runs/excerpts/signoff_gpm_part_sig15.txt). Of the partition's own checks, chains, scan shift and the SLVT share had passed when this was written. At 04:30 the top's route stage was running; no top stage after it, and no verdict of the top, is part of this record.
