Second pass: the partition with slew margin, and the top from the committed flow
===============================================================================

This record covers run flow-part-2 and sign-off run so-part-7 of the partition, and the top's tree-stage trials cts-top-3 to cts-top-8, run flow-top-2 and sign-off run so-top-2. Every OpenROAD run used 6 threads.

Partition, flow-part-2
----------------------

Sign-off run so-part-5 had failed slew at 54 pins (worst 368 ps at SS against 320). The route stage's ``repair_design`` on the global routes had found only 2 nets over the limit there, and after detailed routing and extraction 100 pins stood over it at up to 364 ps: the global routes read slews about 15% below the extracted wires. Commit 683c28d gives that repair a margin of 20% on slew and 10% on capacitance, and has the post-route hold swaps taken back where they add a pin over the slew limit.

``make gds LEVEL=gpm_part THREADS=6`` then rebuilt the partition from the clock tree stage with those scripts. Detailed routing ended with 0 violations and no antenna violation, after 58 minutes for the whole route stage. The post-route repair swapped 219 cells to SLVT for setup, needed no driver swap for slew, and slowed 18 cells for hold.

Two things happened to this run's bookkeeping, and neither changed a database:

- ``route.tcl`` was edited while the route stage ran (the detailed router's layer lines that landed in commit 683c28d). Tcl read the changed file, and the stage stopped on a closed file handle after it had written ``6_route.odb`` and its violation count (0). The stage's remaining checks (every net routed; antennas) were run by hand on that database and passed, and the stage's record was written for the committed ``route.tcl``, whose later changes run only where the top's settings ask for them.
- The placement and clock tree stages ran again after ``place.tcl`` and ``cts.tcl`` changed in code that the partition does not run, and gave byte-identical databases (``cmp``), so the stages after them stood. After the last changes of this pass to ``cts.tcl`` and ``route.tcl`` (commits 8749f1f, 19777d5 and 5fd0529, again only in code that the top's settings switch on), the partition's tree stage was run once more in a scratch folder and again gave a byte-identical database, and the records of the tree and route stages were rewritten for the committed scripts, so that ``make`` does not rebuild the partition for them.

.. list-table:: Final timing of flow-part-2 (ps)
   :header-rows: 1

   * - mode
     - SS setup WNS / TNS
     - SS hold
     - FF setup
     - FF hold
   * - func, bist, capture
     - +5.9 / 0
     - +15.0
     - +224.4
     - +6.1
   * - shift
     - +2,761.9
     - +15.0
     - +3,659.3
     - +6.1

No pin is over the slew limit in the final reports at SS or FF. ``checks/netlist_share.py`` gives 7.1% SLVT cells and 66.8% utilization, and ``checks/chains.py`` passes (9 chains balanced, locked and as described).

Sign-off run so-part-7
----------------------

``signoff run signoff/gpm_part.toml -j 6 --record`` on flow-part-2: SIGNOFF FAIL, 25 checks passed. Slew now passes at every corner and mode (electrical failed only because its pending row had nothing left to hold, and the row is gone). Slack (72 of 72), IR drop, LVS, DRC, parasitics, clocks, equivalence, RTL comparison, crossings, power (52.29 mW), coverage, mutants and gatesim pass.

Still failing: routing, with one corner-spacing marker on M4 between ``_07607_`` and ``net6499`` at (43.209, 61.284) um, which the router did not report. The flow has no post-route DRC repair yet; the marker stands in ``signoff/pending``.

The recorded figures (``runs/signoff.csv``): setup slack 5.9 ps, hold slack 6.1 ps, 66,761 timed endpoints, 7,041.8 um2 of cells, 396,442 um of wire, 52.29 mW.

Top clock tree, trials cts-top-3 to cts-top-8
---------------------------------------------

The top's tree stage was run six times (``make cts LEVEL=gpm_top PART_VIEWS_FROM=synth THREADS=6``), the first four on the views of an earlier partition build (with slew repair on the global routes but no margin) and the last two on those of flow-part-2. Arrivals are late arrivals at SS from the placement estimate, with the clock wires at M5's resistance.

- cts-top-3: setup -611.9 ps on ``scan_in[36]`` into a ring_clk flip-flop, a path timed at the clk period with no common period between the clocks. The implementation constraints now time the chain ends for hold alone (commit c653af5). The writer's input registers beside the ``mc_*`` pins came 135 ps after the mean.
- cts-top-4: the hold repair stopped at -81 ps at FF after 2 buffers. Two leaves at the west edge hung on a branch 330 um east of them, through two wire repeaters, 160 ps after the mean at FF, and the 505 registers behind the spine's broadcast clock gate came 70 ps before the free registers.
- cts-top-5 and cts-top-6: with far leaves hung on the nearest branch of their tree, early gates fed through clock buffers and late ones moved a level up, and late port leaves pulled up their branch (commit 683c28d), hold met at every corner (+10.1, +10.3 and +2.5 ps at SS, TT and FF) with 2,000 hold buffers, setup was -28.7 ps, and the worst port register lay 35 ps from the mean.
- A global-route probe of cts-top-6 read setup -392.8 ps, most of it from a leaf whose stage took 208 ps on the global routes against 84 ps on the placement estimate. The trial flow-top-1 had shown the same pessimism against its extracted layout (-151.2 at global route, -43.6 extracted), so the top's global routes no longer get setup repair (commit 230b797).
- cts-top-7 (flow-part-2's views): one branch took 27 loads from hung leaves, its leaves came 60 ps late, and the hold repair stopped after 84 buffers at -60 ps at FF.
- cts-top-8: branches take hung leaves up to 16 loads, port leaves later than 10 ps are pulled up their branch while they stay within 35 ps before the mean, and the hold repair is called again while hold fails (commit 8749f1f). Hold +10.2 ps at SS, +10.6 at TT, +7.3 at FF; setup -38.5 ps at SS on ``mc_size[0]`` into the writer's beat clock gate, whose clock pin is 220 ps ahead of its registers; worst port register 37.9 ps from the mean; mean register arrival 886.5 ps at SS, 672.1 at TT and 551.7 at FF; worst register clock-pin slew 47.2 ps at TT (at a partition clock pin).

Top, run flow-top-2
-------------------

.. image:: gpm_top_final.png
   :alt: gpm_top after routing, run flow-top-2: the store regfile columns at the west, the spine between the partitions, and the north nets over the upper partitions on M7

``make gds LEVEL=gpm_top THREADS=6 PART_VIEWS_FROM=synth`` at commit 8749f1f with the route stage of 19777d5, from cts-top-8, on flow-part-2's views and GDS. Stage times: placement 10.5 minutes, tree 2.3, route 43.6, post-route repair 7.9, final 10.1.

The global route had no overflow and no net with guides on M8, and read setup -147.8 ps and hold -86.6 ps. Detailed routing converged in five passes (5,294, 787, 508, 15 and 0 violations). On the extracted wires setup was -144.4 ps; 1,118 cells went to SLVT and took it to -34.4 ps. Hold was -75.7 ps at FF, and no swap to a slower flavor could mend any of it without costing setup or slew.

.. list-table:: Final timing of flow-top-2 (ps)
   :header-rows: 1

   * - mode
     - SS setup WNS / TNS
     - SS hold WNS / TNS
     - FF setup
     - FF hold WNS / TNS
   * - func
     - -34.4 / -85.2
     - -68.2 / -983
     - +201.7
     - -63.7 / -6,339
   * - bist, capture, tap
     - -34.4 / -85.2
     - -68.2 / -4,742 to -4,807
     - +201.7
     - -75.7 / -25,682 to -26,777
   * - shift
     - +697.7
     - -68.2 / -4,807
     - +828.8
     - -75.7 / -26,534

The worst hold paths run from the store's BIST and read-enable registers into the regfiles' write-mask and read-enable inputs, which need 50 ps of hold, with the regfile clock pins about 100 ps after the launching registers at FF. Without hold repair on the global routes, the tree stage's margin did not survive routing. Commit 5fd0529 repairs hold on the top's global routes again and keeps only setup repair off there; run flow-top-3 is that flow.

The placement of this run was later replaced in the build folder by one made at 2 threads (a ``make chains`` call with the wrong thread count), so the chain description of flow-top-2 was not written; flow-top-3 starts from a 6-thread placement again.

Sign-off run so-top-2
---------------------

``signoff run signoff/gpm_top.toml -j 6 --record`` on flow-top-2 (about 35 minutes): SIGNOFF FAIL with 18 checks passed. Against trial run so-top-1, DRC, LVS (no wire missing from the GDS), parasitics, electrical (no slew over the limit, the scan_out buffers included), crossings and the corner-spacing markers of the routing check are gone; their rows failed only because nothing was left under them, and they are out of ``signoff/pending``. IR drop, equivalence, RTL comparison, power (333.0 mW), exceptions and SDC pass.

Open or failed:

- slack: setup -34.4 ps at SS on 3 endpoints (``u_reader.s2_p0[0]_reg`` to ``u_spine.bc_data[190]_reg``); hold -68.2 ps at SS, -64.2 at TT and -75.7 at FF (346 endpoints in func at FF), as in the flow's final reports.
- clocks: port skew 56.9 ps at SS against 47.2 (8 of 306 port registers; ``u_merge.res_data[34]_reg`` 57 ps before the mean); clock-pin slew 82.7 ps at TT against 60 on 28 pins (``u_store_bist.expect_check[62]_reg``). The tree stage's estimate had put the port registers within 37.9 ps and the slew at 47.2 ps.
- routing: 27 nets with wires on M8, above the top signal layer M7, though the global router had given no net a guide there; ``set_routing_layers`` before ``detailed_route`` does not hold the detailed router to M7 in this build.
- gatesim: 0 of 22; every run stops at cycle 0 on the partition's edge-unit assertion (``gpm_part_edge.sv``, line 169) before any reset, in the partition RTL that the top's netlist runs take as the partition's model. A reset guard (as a port of the edge unit, or with the check moved up to the partition level) changes the partition's synthesized netlist: the synthesized netlists differ byte for byte, while synthesis of the committed RTL reproduces the built one exactly, so the guard waits for a rebuild of the partition.
- constrained: ``scan_in`` into the ring_clk flip-flops at the head of the first chain had a false path and no bound outside shift. The mode constraints now bound it with the 10 ns shift period, and ``signoff run --only constrained,exceptions,sdc`` on the same layout (run so-top-2b) passes all three checks (40, 3 and 49 items; 36 exceptions, 2,154 excepted endpoints).
- levels: the partition's own run so-part-7 ended SIGNOFF FAIL.

The recorded figures of the top (``runs/signoff.csv``): setup slack -34.4 ps, hold slack -75.7 ps, 49,493 timed endpoints, 3,398 um2 of cells outside the partitions, 579,140 um of wire, 333.0 mW.

Tool lines
----------

From the logs of the runs above, as the tools printed them (long lines cut where marked).

so-part-7:

.. code-block:: text

   fail rules/Corner_Spacing/M4: 1 in .../signoff_gpm_part/routing/violations.txt: _07607_ and net6499 at 43.209 61.284 um
   SIGNOFF FAIL gpm_part (not signed off): 25 passed; failed: routing, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

cts-top-8, route-top-3 (the first route attempt of flow-top-2) and flow-top-2:

.. code-block:: text

   cts: port skew round 4, mean 938.9 ps, worst port register 37.9 ps from it, 3 late leaves
   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.
   route: global route worst slack max -147.8, tns max -22996.7, worst slack min -86.6, tns min -8994.0
   route: 0 nets with guides on M8
   route: 0 router violations
   eco: pass 1 swapped 1056 cells to SLVT, setup -34.3 ps

so-top-2 and so-top-2b:

.. code-block:: text

   fail setup/func/SS: -0.034385 ns (at least 0), u_reader.s2_p0[0]_reg/QN to u_spine.bc_data[190]_reg/D; 3 of 9554 endpoints miss, by 0.08519 ns in all
   fail hold/func/FF: -0.063744 ns (at least 0), u_store.u_bank10.ren_q_reg/QN to u_store.u_bank10.u_macro/ren_in; 346 of 9543 endpoints miss, by 6.339 ns in all
   fail top_layer: 27 nets above M7: _05619_ on M8 at 67.024 104.916 um, _06995_ on M8 at 60.880 140.756 um, ...
   fail port_skew/func/SS/clk: 0.056855 ns (at most 0.04715), u_merge.res_data[34]_reg/CLK at 0.7951, mean 0.852; 8 of 306 port registers over
   fail slew/func/TT: 82.748 ps (at most 60), u_store_bist.expect_check[62]_reg/CLK; 28 of 2705 pins over
   SIGNOFF FAIL gpm_top (not signed off): 18 passed; failed: crossings, drc, lvs, parasitics, electrical, constrained; open: gatesim, routing, slack, clocks, levels; ...
   PASS  constrained  40 of 40 items passed, 947 s
