Fifth pass: a new machine, the post-route margin and the capture-mode port registers
====================================================================================

The build folder was lost with the machine, so every stage ran again from a clean build folder on this pass. Every OpenROAD stage used 12 threads, the count of ``make signoff``.

Partition rebuild
-----------------

``make route LEVEL=gpm_part THREADS=12`` and then ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` rebuilt the partition from synthesis between commits 588e39f and d0133a8 (every stage read the same inputs as at d0133a8). Its clock tree stage ran again at 0f47674, 948fd36 and 9ea763b for changes to ``cts.tcl`` that the partition does not use, and wrote the same database each time, so the later stages stayed up to date. Stage times (s): synthesis 44, floorplan 16, power grid 6, placement 240, clock tree 266, route 1,779, post-route repair 801, final 410, GDS 7; the top's placement took 846. Its figures equal those of so-part-fp1: clock tree mean arrival 308.8 ps at TT with a worst clock-pin slew of 49.8 ps, 0 router violations, 219 cells swapped to SLVT and 18 slowed for hold in the post-route repair, final setup +6.1 ps at SS and hold +6.0 ps at FF. Its sign-off in that run ended **SIGNOFF PASS gpm_part, 27 checks passed**, and its checks passed (SLVT 7.1%, utilization 66.8%, 9 chains, scan shift of 2,705 bits).

Top clock tree, trials cts-top-3 and cts-top-4
----------------------------------------------

In the capture mode the registers that ``rst_n`` reaches count as port registers (620 against 306 in the other modes), and flow-top-4 failed sign-off's port skew there with registers up to 65.8 ps early. Two tries on this pass's top placement:

- cts-top-3 (commit 0f47674): the 315 registers that only ``rst_n`` reaches were fed later where their leaf came more than 25 ps early, and never pulled earlier. The first try, with ``rst_n`` alone in the list, crashed the tree stage in ``sta::Sta::findFaninPins``: the fanin search of the list's output ports, which was empty. With ``{rst_n mc_* res_*}`` the stage ran: setup +2.1 ps at SS, hold +10.1 ps at SS and +8.2 ps at FF. A probe of its database (late arrival at SS, placement parasitics, mean 947.8 ps) put the ``mc_*`` and ``res_*`` registers between -22.5 and +39.7 ps, and the ``rst_n`` registers between -19.9 and +78.8 ps (``u_bist.status_fail[14]_reg`` on a split leaf, and ``u_config.staged_pairs`` and the reset synchronizer's first stage at +68 ps).
- cts-top-4 (commit 948fd36): the ``rst_n`` registers also pulled earlier when more than 35 ps late. The pull diverged as in cts-top-1: 15, 45, 44 and 60 late leaves over four rounds, the mean up from 934.7 to 967.0 ps and the worst port register 149.7 ps from it; setup -105.6 ps and hold -293.8 ps at SS. Stopped.

Commit 9ea763b goes back to the tree of flow-top-5, which balances the ``mc_*`` and ``res_*`` registers alone. The capture-mode port skew stays open.

Top in run sig-2
----------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at commit 9ea763b built the top on this partition. The clock tree stage gave the tree of flow-top-5 (port registers within 39.1 ps of the mean, setup +9.8 ps at SS, hold +10.1 ps at SS and +8.2 ps at FF), and the route stage the same figures as flow-top-5 (global routes: setup -203.6 ps, hold -64.3 ps; 0 router violations).

The post-route repair of commit c62fe37 stopped after 524 s. The flavor swaps gave the figures of flow-top-5 (2,110 cells to SLVT, setup -31.3 ps). The late-gate step now reads the job gate's registers correctly (138 of them, launching at +18.7 ps), so with 5 ps of margin no buffer fits before the gate (flow-top-5 had put one there on a launch slack that it had misread). The setup repair, asked for 20 ps of margin, then stopped on a net whose tree it could not build from the global routes::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place8281/Y' and net 'net8280' at grid (74955, 143355): found route to 1 pins, expected 23

Commit e972f43 keeps the 20 ps only for the hold buffers, which the hold repair places only where that much setup slack stays, and lets the setup repair aim for 0 as in flow-top-5.

The stage of e972f43, run on the same routed database, stopped on the same net: without the late-gate buffer of flow-top-5, the setup repair worked on the job gate's enable (36 endpoints) and touched ``net8280`` again. With buffering and cloning left out (commit 80286d8) it stopped there once more, so the tree is built for the net's parasitics as well, not only for rebuffering. The net has 24 pins and 99 guides in the routed database. Commit 38a78e5 routes the top globally again in the post-route repair, with the route stage's layers and adjustments, before the repairs, and the setup repair may buffer again; every signal wire is routed again from the new guides, as before.

Two more tries ran side by side on the same routed database:

- Commit 9b85827 and then 4facb1a held the 24 cells of ``net8280`` (``set_dont_touch``) during the repairs, the second also without buffering or cloning in the setup repair. Both stopped on the same RSZ-0074 line.
- A working tree of 4facb1a without any setup repair (trial eco-top-b): the hold repair, which now keeps 20 ps of setup slack, inserted 23 buffers against 911 in flow-top-5 and left hold at -1.2 ps on the old wires (RSZ-0064); the late-gate step then found the beat gate's enable at -24.5 ps and the job gate's at -16.4 ps, with too little launch slack behind either for a buffer (16.2 and 18.7 ps); a second hold repair inserted 3 buffers, to +19.5 ps. The incremental global route after the legalizer then stopped on a total overflow of 8 on M2 and M3 (GRT-0116).

Commit 49db425 takes the setup repair by ``repair_timing`` out of the top's post-route repair, which now swaps flavors, clocks late gates, repairs hold with 20 ps of setup margin, routes again and swaps flavors on the new wires; the incremental global route allows a small overflow, which the detailed router's violation count judges.

The stage of commit d0268b2, which also chooses the late-gate buffer count for the most slack on the worse side of the gate (one buffer before the job gate: its enable at -8.9 ps, its registers launching at +18.7 ps), reached the hold repair. With the 20 ps setup margin that repair inserted 1,720 buffers, left hold at -21.6 ps on the old wires and stopped on its buffer limit (RSZ-0060, 5% of the cells). Commit 0ef86f0 goes back to the setup and hold repair of flow-top-5, which ran to the end on the same database with the same buffer before the job gate, and keeps the second late-gate step, the flavor swaps on the rerouted wires and the allowed incremental overflow.

Top in run sig-3
----------------

The top's post-route repair of commit 0ef86f0 ran by the stage's own command on sig-2's routed top (1,972 s), and ``make gds chains LEVEL=gpm_top THREADS=12`` then ran the final and GDS stages (805 and 23 s) at commit 14de90d, at which make found every other stage of both levels up to date. The repair:

- flavor swaps as in sig-2 (2,110 cells to SLVT, setup -31.3 ps); one buffer before the job gate (enable -8.9 ps, launched paths +18.7 ps);
- setup repair to +1.1 ps (12 cells resized, pins swapped on 2) and 911 hold buffers to +20.0 ps, as in flow-top-5; the second late-gate step found only the job gate, with no room left behind it (launch slack +1.1 ps);
- 2,420 cells new or resized, no overflow in the incremental global route, 27,491 nets routed again with 0 violations and no net above M7;
- on the extracted new wires: setup -61.3 ps (TNS -2,185.6 ps), hold +3.2 ps; 182 flavor swaps then took setup to +1.2 ps with the flow constraints, with hold unchanged.

Final timing (ps, extracted, the final stage's reports):

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup WNS / TNS
     - SS hold
     - FF hold
   * - func, bist, capture, tap
     - -16.6 / -120.0
     - +18.7
     - +3.2
   * - shift
     - +700.7
     - +18.7
     - +3.2

Against b3 (-41.7 ps in func, -79.1 ps and TNS -4,011.6 ps in capture), the flavor swaps on the rerouted wires took most of the loss of the reroute back. The worst path now runs from ``mc_tag[5]`` through the job compare to ``u_sequencer.visit_timer[7]_reg``, whose clock arrives at 787.1 ps against the port reference's 916.8 ps at SS. The swap pass had read +1.2 ps, with the flow constraints and both repair corners in one session; the cause of the 17.8 ps between the two readings was not examined.

.. image:: gpm_top_final_sig3.png

Sign-off of sig-3
-----------------

Both levels were judged at commit 14de90d: ``make signoff-level LEVEL=gpm_part THREADS=12 SIGNOFF_FLAGS=--record``, and for the top ``signoff run -j 8 signoff/gpm_top.toml --record -D build=build --out build/signoff_gpm_top`` beside ``make -k checks LEVEL=gpm_top BUILD=build THREADS=4``, the two halves of ``make signoff-level LEVEL=gpm_top`` run at once. Check lines are in ``runs/excerpts/signoff_gpm_part_sig3.txt`` and ``runs/excerpts/signoff_gpm_top_sig3.txt``.

- gpm_part: **SIGNOFF PASS, 27 checks passed**, with the figures of so-part-fp1; its checks pass.
- gpm_top: SIGNOFF FAIL with 25 checks passed, among them DRC, LVS, IR drop, routing, parasitics, crossings, constrained, exceptions, gatesim (22 of 22), coverage, mutants and power (333.7 mW). Open: slack (setup -16.6 ps at SS in func, bist, capture and tap, 14 of 9,555 endpoints in func, TNS -120 ps; hold passes, +3.2 ps at FF), clocks (capture-mode port skew 105.0 ps at SS against 47.2, 70 of 620 port registers; 93.4 ps at TT and 86.3 ps at FF) and electrical (3 pins over the slew limit at SS, the worst ``place5910/A`` at 342.3 ps against 320, and ``_21114_/Y`` at 23.07 fF against 23.04). Failed: levels and record, only because their pending rows had nothing left under them; the rows are removed. The run wrote its 15 figures to ``runs/signoff.csv``.
- The top's checks: SLVT share 13.3% and utilization 9.6%, 39 chains, scan shift of 12,728 bits, four-state reset on the RTL and the netlists, both latencies (6 and 4 edges against 6 and 5) and the power case pass. The power case, on the final netlists, found the partition's search workload and the top's March test the heavier cases (62.02 mW in all; March at the top: cells 11.0 mW, macros 9.6 mW).

Flat timing failed in that run with setup -278.4 ps inside every partition in func and bist (TNS -478,911 ps), from ``u_bist.check_pattern[0]_reg`` to ``u_bist.fail[5]_reg`` of each copy, the path that flow-top-4's trial with the written constraints had shown at -278.5 ps; its nets read up to 97.8 fF and its edges up to 304 ps of slew there, where the partition's own sign-off passes. The mode's own constraints with the mean over every register had given that path +20.5 ps (flat-sig-1). A first guess, that without the mean-arrival lookup the clocks stayed ideal, was wrong: the report shows them propagated. The capture session then stopped on a partly written script, edited while the check ran.

The cause, found on a copy of the session that times the design once before it reads the parasitics the second time: two reads with no timing in between, which happens when the reference pins are named and the mean-arrival lookup never times the design, leave the partitions' nets with those loads. That copy read func at SS as setup -16.6 ps (TNS -164.5 ps), the top's own worst path, and hold -19.1 ps (TNS -102.1 ps) on ``u_part0/u_search.best_split[0]_reg`` into ``u_spine.best_split[0]_reg``, whose clock arrives 114.6 ps after the partition register's in the flat session. Commit 7e300eb makes the check time the design before the second read.

The check's new refusal was seen to fail on a bad input: with every ``-reference_pin`` taken out of a copy of the final stage's constraints, ``checks/flat_timing.py --modes func`` ended ``FAIL flat_timing gpm_top: func slow no port reference pin read from the final stage's constraints; func fast no port reference pin read ...`` (and read hold -39.5 ps at SS against the mean over every register).

``make checks-flat-timing LEVEL=gpm_top THREADS=4`` at commit 7e300eb on sig-3's layout: every session read its inputs whole, with no unconstrained endpoint in any mode, shift included now that ``scan_en`` is free there as in the final stage's reports. The check fails on slack (table in ``runs/excerpts/flat_timing_sig3.txt``): setup -16.6 ps at SS in func, bist and tap and -23.4 ps in capture, and hold -19.1 ps at SS and -10.9 ps at FF (TNS -724.8 ps) in every mode, on paths from partition outputs into top registers that the partition views time as met.
