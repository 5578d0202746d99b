Seventh pass: partition pin transition budget, resets in capture, north port buffers and the post-route repair
==============================================================================================================

Trial pin-slew-1 read again
---------------------------

The placed top of trial pin-slew-1 (views edited by hand with a 150 ps pin limit) read -94.9 ps on ``u_merge.running_pair[0]_reg`` into ``u_merge.res_data[37]_reg``. The same path in sig-5's placement reads +4.4 ps, and both have the same shape: two long hops through repair buffers, with the compare logic between them. The trial's second hop was longer::

    sig-5 placement      place5932/Y -> place5931/A    324.1 ps slew   106.9 ps wire
    pin-slew-1 trial     place8607/Y -> place8605/A    604.5 ps slew   200.2 ps wire

The register stands at (456.1, 145.0) um, at the spine's east end, and the spine itself held the trial's extra buffers with room to spare (``place.png`` of the trial, and a global route overflow of 12 against 64). The miss therefore came from where the placer put the merge's compare logic in that one placement, not from the spine's capacity, and the floorplan was not changed for it.

Partition pin transition budget
-------------------------------

The partition's views were written at an ideal input edge and carried no limit on their pins, so the top's repair left spine edges slow (sig-5: 1,110 of 2,140 partition input pins over 150 ps at SS) and only flat timing saw the cost. The model's setup and hold checks are scalars taken at the edge of the writing session. Written at a 150 ps edge, the slow view's setup checks on the spine inputs rose by about 38 ps (``bc_data[148]``: -141.4 to -103.0 ps on sig-5's partition).

Commit 570ff8f sets a pin transition budget of 150 ps, derived in the specification from the edges that sig-5's spine delivered at each distance from a driver::

    distance to driver    pins    median edge at SS
    up to 25 um            443      69.2 ps
    25 to 50 um            370      73.0 ps
    50 to 75 um             96     108.9 ps
    75 to 100 um            35     111.8 ps
    100 to 150 um          762     269.0 ps

The partition's constraints time every input but the clock at that edge. The final stage writes each corner's model twice in its own session, at an ideal edge and at the budget, and ``flow/scripts/part_model.py`` merges them: setup from the budget, hold from the ideal edge, and ``max_transition : 150`` on every input pin but ``clk``. It refuses two models whose lines differ in more than their values, seen on a truncated ideal model and on one with a pin's direction changed::

    FAIL part_model: gpm_part_slow.lib has 14223 lines and trunc.lib 8451
    FAIL part_model: line 128 differs in more than its values: 'direction : input;'

Read into sig-5's top, the new slow view moved the worst broadcast path from +45.3 to +5.2 ps before any repair for the limit.

An independent reading of the change found that the partition's constraints also put the budget on minimum analysis, so the partition's own hold at its inputs takes the slowest edge (review row R21). The views write hold at an ideal edge, so the top and flat timing are bounded. Commit d3e700c gives the implementation constraints an ideal edge for hold, which flow-part-3 was built without.

Resets in capture
-----------------

Sig-5's capture-mode port skew (103.3 ps) came from the 620 registers that ``rst_n`` reaches through the synchronizer bypass, which counted as port registers because capture timed ``rst_n`` at speed. Two tries at balancing them in the tree had failed (cts-top-3, cts-top-4). Commit d9d076d settles the test procedure instead: the tester holds both resets inactive through at-speed capture, the capture constraints fix them at 1, and a capture cycle at the shift clock tests the reset paths. A probe of sig-5's layout shows that the shift mode times those paths into D as well as SI::

    u_part3/rst_n (gpm_part)                             10534.6 2383.9 8150.7 (MET)
    u_merge.res_data[45]_reg/D (SDFHx1_ASAP7_75t_L)      10736.1 2585.1 8151.0 (MET)

North port buffers
------------------

The upper partitions reached the core's north edge, so every north port over them had its buffer at the spine, 110 um of M7 below its pin, driven by the tester's BUFx2 (sig-5: ``input361/A`` of ``scan_in[17]`` at 326.6 ps against 320). Commit eddd9cc adds four rows (1.08 um) between the upper partitions and the north edge, and places every port buffer at the row point nearest its pin after global placement.

Post-route repair
-----------------

``repair_timing`` on the routed top stopped on RSZ-0074 in run sig-2, and ran only on a database in the state of flow-top-5. The same stop shows on sig-5's routed partition, in a probe that runs the repair's setup step with 40 ps of margin::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place4233/Y' and net 'net4232' at grid (153045, 68115): found route to 1 pins, expected 2

It stopped the same way after a new full global route, and without the incremental route the repair crashed in ``grt::GlobalRouter::addDirtyNet`` on its first swap. With ``estimate_parasitics -global_routing`` once after ``global_route -start_incremental`` and the extracted parasitics read again over it, the probe ran through with and without the new global route (-11.5 to +17.5 ps, 62 buffers, 1,194 cells resized, no RSZ-0074 or RSZ-0075). Commit 950d77a puts that into the stage.

The late-leaf swaps of the post-route session now hold the port registers (those of ``mc_*``, ``res_*``, the ring and the TAP) to the mean as sign-off measures it, midway between early and late arrival at each corner. On sig-5's final layout the measure read 47.8 ps, sign-off's figure. On sig-5's repaired database the session kept no swap, each of the five tried raising the port skew above its start of 47.5 ps (``clkbuf_3_5_0_clk_regs`` to RVT: 48.2 ps).

Partition in run flow-part-3
----------------------------

``make gds chains LEVEL=gpm_part THREADS=8`` at commit 950d77a rebuilt the partition from the floorplan with the pin budget and the port buffers at their pins (floorplan 12 s, place 262 s, tree 253 s, route 2,317 s, 0 router violations). The placed design read as before (-6.6 ps against -5.0 ps in sig-5), but the routed one did not: -24.8 ps after routing and -49.1 ps on the extracted wires, against -5.4 and -11.4 ps in sig-5. The flavor swaps of the post-route stage left setup at -37.0 ps and hold at -8.4 ps at FF, with 100 pins over the slew limit (up to 337.2 ps). The worst path runs from ``u_edge.band_boundary[4]_reg`` through one BUFx24 (``place6247``) that drives 119 loads on 94.7 fF, whose far loads see the slow edge::

     119   94.7   22.0   29.9  591.6 v place6247/Y (BUFx24_ASAP7_75t_SL)
       2    1.6   34.1  192.4  783.9 v _44071_/Y (OA211x2_ASAP7_75t_SL)

Hold failed at FF from ``u_accum.tail[37]_reg`` into ``u_search.narrow_cost[17]_reg``, whose clocks arrive 74 ps apart there.

Commit 3997518 gives the partition the top's post-route repair by new and resized cells. Its second eco stage (2,000 s) repaired to +2.3 ps and +10.0 ps of hold on the old wires (132 hold buffers, 163 cells new or resized), split ``net5930`` (102 loads), and routed all 51,072 nets again with 0 violations. The new wires read -21.5 ps, and the flavor swaps after them took setup to -10.3 ps, on the same path through ``place6247``, with no cell left to swap. The final stage's reports:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - func, bist, capture
     - -10.3 (1 endpoint)
     - +18.1
     - +206.1
     - +5.1
   * - shift
     - +2,671.6
     - +18.1
     - +3,588.6
     - +5.1

The cause is the 119-load net that one buffer drives. The repairs on the global routes and on the extracted wires keep the buffer and size it, and the router's wire then decides the far loads' edge. A limit on fanout in the partition's implementation constraints would give that net a tree before routing. That needs a new partition build, and the top of this pass was built on the views of flow-part-3 instead, so the partition's -10.3 ps stays open.

Partition sign-off so-part-8
----------------------------

``make signoff-level LEVEL=gpm_part THREADS=8 SIGNOFF_FLAGS=--record`` on flow-part-3, beside the top's build, gave SIGNOFF FAIL with 26 checks passed (DRC, LVS, IR drop, routing, gatesim 22 of 22, electrical, clocks, mutants among them). Its checks pass: SLVT 7.4%, utilization 66.3%, 9 chains, 2,705 bits shifted. Two checks failed::

    FAIL  slack   fail setup/func/SS: -0.010264 ns (at least 0), u_edge.band_boundary[4]_reg/QN to u_edge.outside[44]_reg/D; 1 of 16641 endpoints miss
    FAIL  sdc     fail driver/func: bc_data[0], bc_data[100], bc_data[101] and 527 more: no set_driving_cell for both edges, min and max

The second is the pin budget's own fault: sign-off wants a driving cell on every input, and commit 570ff8f had replaced it by ``set_input_transition``. CI's early check failed on the same item at that state. Commit d3e700c keeps the BUFx2 driver in every mode and lets only the implementation constraints (``flow.sdc``, which sets ``pin_edges``) time the inputs at the budget for setup and at an ideal edge for hold, which also mends review row R21. The early check then passes (``sdc 38 of 38``). The same commit limits fanout to 32 in the implementation constraints for the slack miss. A placement of the partition with that limit alone had no net over 40 pins, where flow-part-3's placement had 253 (126 at most, ``net6150``), and read -4.8 ps against -6.6 ps.

Top in run flow-top-6
---------------------

``make gds chains LEVEL=gpm_top THREADS=8`` at commit 3997518 built the top on flow-part-3's views, with the pin budget, the north strip and the new port-buffer placement.

- Placement (631 s): 2,132 buffers from the timing-driven placement's repair, which now meets the partition pins' 150 ps limit, and 126 more after it. Setup -0.2 ps in func (``u_merge.running_pair[2]_reg`` into ``u_merge.res_data[34]_reg``), a total overflow of 18 (sig-5's placement: 64). ``place: 379 port buffers placed at their pins``.
- Tree (168 s): setup +7.9 ps and hold +10.3 ps at SS, hold +7.9 ps at FF, port registers within 24.8 ps of the mean (914.7 ps at the end of the balancing rounds), mean register arrival 862.5 ps at SS.
- Route: the global routes read hold -198.8 ps (TNS -190,316 ps, 1,880 endpoints), where sig-5's read -64.3 ps. The hold repair on them made no step in 52 minutes, and the run was stopped there.

A probe of the tree stage's database, routed globally as the route stage does, shows the cause on the worst endpoint at FF. The buffer that the tree stage adds for a regfile's clock pin reads 225.6 ps into 25.7 fF on the global routes::

    80.4   14.0   42.9  529.4 ^ delaybuf_37_clk/Y (BUFx12_ASAP7_75t_L)
    25.7   33.2  225.6  755.0 ^ clkbuf_macro_31/Y (BUFx12_ASAP7_75t_L)
           26.9    4.9  759.9 ^ u_store.u_bank9.u_macro/rclk (fakeregfile_128x64)
                                -167.2   slack (VIOLATED)

The net itself is short. The buffer stands 1.2 um from the pin, and the global routes give it 0.65 fF of wire beside the pin's 25.0 fF (``report_net clknet_macro_31`` after the same global route, guides on M1 to M4 within 2.9 um). A BUFx12 needs some 12 kOhm in series to take 225 ps into 25.65 fF, so the delay comes from how the global-route estimate models this net, not from a wire. With placement parasitics the same pin arrives at 560.7 ps at FF, and the bank1 endpoint of the stopped repair reads +107.1 ps of hold at SS. The regfile clock nets that the tree stage hangs on the register tree therefore read some 200 ps later on the global routes than in the tree stage's estimate, and the route stage's hold repair chases that miss with 1,880 endpoints (sig-5: -64.3 ps on global routes, -41.8 ps after routing and repair). The top was not taken further on this pass, so its latest sign-off figures stay those of sig-5.

Trial flow-part-4
-----------------

A clone of commit 37383a0 with the constraint changes that commit d3e700c then made (drivers in every mode, the pin budget in the implementation constraints only, setup at the budget and hold at an ideal edge, fanout at most 32) rebuilt the partition from synthesis in a build folder of its own at 4 threads, beside flow-top-6. The fanout limit changed the partition's nets and little else:

.. list-table::
   :header-rows: 1

   * - figure
     - flow-part-3
     - flow-part-4 trial
   * - nets over 40 pins after placement
     - 253 (126 at most)
     - 0
   * - placed setup at SS
     - -6.6 ps
     - -4.8 ps
   * - routed, global-route estimate after repair
     - setup -24.8 ps, hold +8.8 ps
     - setup -11.0 ps, hold +6.1 ps
   * - extracted, before the post-route repair
     - setup -49.1 ps, hold -8.4 ps
     - setup -40.7 ps, hold +0.4 ps
   * - after the flavor swaps
     - setup -37.0 ps, hold -8.4 ps
     - setup +5.4 ps, hold +6.7 ps
   * - repair by cells on the old wires
     - +2.3 ps, hold +10.0 ps (163 cells)
     - +5.4 ps, hold +10.0 ps (5 cells)

The stage then routed all 52,978 nets again with 0 violations. The new wires read +2.2 ps of setup and +8.5 ps of hold, and the flavor swaps after them gave +6.5 ps and +6.3 ps (31 cells to SLVT, 4 slowed), in the stage's own session with the flow constraints and both repair corners. The final stage and sign-off of the trial were not run before this record was written, and the trial lies outside the build that make rebuilds, so the partition needs its rebuild at commit d3e700c.
