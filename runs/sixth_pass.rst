Sixth pass: joined parasitics in flat timing, the post-route reference pins and late clock leaves
=================================================================================================

Flat timing with joined parasitics
----------------------------------

Flat timing read each partition copy's SPEF with ``read_spef -path`` and the top's SPEF after it. Each file stops at the partition pins, and a net that crosses a pin kept no wire on either side in the flat session. A probe of sig-3's layout (func at FF) showed it on the partition's clock input::

    Net u_part1/clk
     Pin capacitance: 2.19-2.78
     Wire capacitance: 0.00

The partition's own timing gives that net 17.5 fF of wire, and 15 ps more wire delay to ``clkbuf_0_clk`` (the launch branch of the worst flat hold path) than to ``delaybuf_22_clk`` (its capture branch). Flat hold read -10.9 ps at FF on ``u_part1/u_accum.tail[18]_reg`` into ``u_part1/u_search.narrow_cost[18]_reg``, where the partition alone reads +6.0 ps.

Commit 20a49b0 writes one SPEF per corner (``checks/spef_stitch.py``) in which every top net that ends on a partition pin takes the partition's port net, joined at the pin, and the flat session reads that file alone. The check fails on any partition pin left unjoined. It was seen to fail on a partition SPEF with the port net ``best_split[0]`` removed::

    FAIL flat_timing gpm_top: slow parasitics leave 4 partition pins not joined, u_part0:best_split[0] on net part_best_split\[0\], ...

On sig-3's layout it joined 1,533 nets at 2,340 partition pins at each corner.

.. list-table::
   :header-rows: 1

   * - net or path (sig-3's layout)
     - ``-path`` reads
     - joined
   * - wire of ``u_part1/clk``
     - 0.00 fF
     - 17.60 fF (0.14 top, 17.46 partition)
   * - wire of ``u_part0/best_split[0]`` into ``u_spine``
     - 0.00 fF
     - 20.56 fF
   * - hold, ``u_accum.tail[18]_reg`` to ``u_search.narrow_cost[18]_reg`` in ``u_part1``, FF
     - -10.9 ps
     - +8.8 ps
   * - worst hold, SS / FF
     - -19.1 / -10.9 ps
     - +16.3 / +3.2 ps
   * - worst setup, SS
     - -16.6 ps
     - -51.0 ps

The coupling capacitors whose own end is a load pin inside the partition (450 a copy, 4.55 fF in all, at most 0.09 fF on one net) are read by OpenSTA on the partition's side of the net and so are not counted. The fast, slow and typical SPEF files of each level are the same extraction, since the platform has one set of extraction rules.

Partition pins with slow edges
------------------------------

The joined parasitics show a setup miss that no view sees. The worst path (-51.0 ps at SS) runs from ``u_spine.bc_data[148]_reg`` through ``place7388`` (BUFx2), which drives 36.7 fF into ``u_part1`` and ``u_part3``. The edge reaches ``u_part1/bc_data[148]`` at 400.7 ps and the partition's first hold buffer behind it at 365 ps, which then takes 97.6 ps. The partition's Liberty view is written with ideal input edges and holds no slew limit on its pins, so neither the top's repairs nor sign-off at the top look at the edge there. On sig-3's layout 435 of the 2,140 partition input pins see more than 300 ps at SS, the worst ``u_part1/bc_data[32]`` at 812.6 ps.

Trial pin-slew-1 put ``max_transition : 150`` on every input pin of the three partition views (a copy edited by hand) and placed the top on them (floorplan, power grid and placement stages of commit ea307ca, 4 threads). The placement's slew repair then found 927 violations where sig-2's found 297 at the same step, and inserted 1,913 buffers in 1,026 nets against 1,074 in 688 (sig-2's placement). The placed top read -94.9 ps (TNS -174.3 ps) on ``u_merge.running_pair[0]_reg`` into ``u_merge.res_data[37]_reg``, against -9.8 ps for the placement of sig-2 that the top's later stages use, and the placement's global route a total overflow of 12 on M4 and M6 against 64. The trial was not taken further on this pass. A limit on the partition pins, written into the views by the final stage, and its effect on the merge paths are the next work.

Port reference pins after the reroute
-------------------------------------

In sig-3 the post-route flavor swaps took the top to +1.2 ps, and the final reports then read -16.6 ps on the same layout. The swaps ran in the repair session, which had read the constraints once, on the routed layout before the repair, with both repair corners loaded. A probe of sig-3's final layout shows what that costs. Read afresh with both corners loaded, the constraints take ``u_store.u_bank11.ren_q_reg`` as the register nearest the mean clock arrival and setup reads -56.4 ps. With the slow corner alone, as the final stage and sign-off read them, they take ``u_writer.expect_first_reg`` and setup reads -16.6 ps. The input ports launch from the reference pin's clock path, which shares no path with the capture clock, so no reconvergence credit applies, and the 5% derates on some 850 ps of clock latency move these paths by tens of picoseconds with the choice of register.

Commit 80d6c69 moves the swaps on the rerouted wires into a session of their own. A session of the slow corner alone first reads the constraints on the rerouted, extracted layout and writes them out. The swap session, with both corners loaded, then takes its port reference pins from that file. On sig-3's layout the new session read -16.6 ps and TNS -120.0 ps, the final stage's own figures.

Late clock leaves
-----------------

Sig-3's worst setup paths run from ``mc_tag`` through the job compare into twelve ``u_sequencer`` registers, on three clock leaves that come about 30 ps before the mean register arrival, and into the enables of the job and beat gates. The registers launch paths with 166 ps or more to spare and keep 56 ps or more of hold at SS. In the post-route session a register that misses setup now has the buffer that drives its clock pin (or the one above it) swapped to the slower flavor of the same layout. A swap is kept only if the total negative slack rises by at least 1 ps, no pin goes over the slew limit, and the worst setup slack and the worst hold slack fall no further than 0.2 ps below their floors. The first version kept a swap only if neither worst slack moved down at all. On sig-3's layout it kept only the two gate buffers and left setup at -16.6 ps, because the leaf swaps moved hold at FF from 3.2 to 3.1 ps through the input capacitance that their parents drive. With the 0.2 ps allowance it kept 5 swaps (-4.0 ps, TNS -5.8 ps, hold +3.0 ps at FF).

Nets over the slew limit
------------------------

The repair session now puts a repeater halfway between the driver and the centre of the loads on each net that its extracted wires show over the slew or capacitance limit, before the legalizer and the reroute. It split ``net5910`` (``place5910/A`` at 342.3 ps in sig-3, at the end of a 180 um hop) and ``net7067``. The input ``scan_in[17]`` did not show in the repair session, because its net had new cells and no extracted wires there, and it stays at 326.6 ps against 320 ps after the reroute.

Top in run sig-5
----------------

The top's post-route repair of commit 80d6c69 ran by the stage's own command on sig-2's routed top (run eco-top-6, 2,157 s at 12 threads), and the final and GDS stages followed by their own commands (the partition's stages were not run again: their inputs differ from sig-3's only in the post-route repair scripts, whose new steps the partition's settings leave off, and that the partition's repair comes out the same was not checked by a run). Sign-off and the project's checks then ran side by side at commit 80d6c69. A first start of the same repair stopped after 1,480 s in the detailed router, killed for memory beside another run (exit -9).

The repair session gave sig-3's figures up to the reroute (2,110 swaps, one buffer before the job gate, 911 hold buffers, setup +1.1 ps and hold +20.0 ps on the old wires), split ``net5910`` and ``net7067``, and routed 27,489 nets again with 0 violations and no net above M7. The post-route session took ``u_store.u_bank12.write_word[2]_reg`` as its port reference register::

    eco: timing of the routed wires in 6_eco.odb
    worst slack max -88.4
    tns max -5083.6
    worst slack min 1.2
    eco: 259 cells swapped to SLVT
    eco: clkbuf_leaf_37_clk_regs to BUFx12_ASAP7_75t_R, setup -14.2 ps, TNS -133.0 ps, hold 1.2 ps
    ...
    eco: delaybuf_31_clk to BUFx12_ASAP7_75t_R, setup -0.5 ps, TNS -0.9 ps, hold 1.1 ps
    eco: 8 clock buffers slowed for setup

.. list-table::
   :header-rows: 1

   * - figure (final stage's reports and sign-off)
     - sig-3
     - sig-5
   * - setup at SS, func, bist and tap
     - -16.6 ps (14 endpoints, TNS -120.0 ps)
     - -1.9 ps (3 endpoints, TNS -3.4 ps)
   * - setup at SS, capture
     - -16.6 ps
     - -1.9 ps (5 endpoints, TNS -4.8 ps)
   * - hold, SS / FF
     - +18.7 / +3.2 ps
     - +5.5 / +1.1 ps
   * - port skew at SS, func, bist and tap
     - 44.1 ps (passes)
     - 47.8 ps against 47.2 (``u_merge.res_data[30]_reg``, 2 of 306)
   * - port skew at SS, capture
     - 105.0 ps (70 of 620)
     - 103.3 ps (72 of 620)
   * - pins over the slew limit at SS
     - 3 (worst 342.3 ps)
     - 1 (``input361/A``, 326.6 ps)
   * - pins over the capacitance limit
     - 1 (``_21114_/Y``, 23.07 fF)
     - 1 (the same, 23.07 fF at TT and 23.33 fF at FF)
   * - sign-off
     - SIGNOFF FAIL, 25 passed
     - SIGNOFF OPEN, 26 passed; open: slack, clocks, electrical

The worst path is still ``mc_tag[5]`` into ``u_sequencer.visit_timer[7]_reg``. The new port-skew miss in func comes from the mean register arrival, which rose by 4.1 ps (864.6 to 868.7 ps) with the clock buffers slowed for setup, while ``u_merge.res_data[30]_reg`` moved only from 820.5 to 820.9 ps. The swap rule does not look at port skew. A guard tried in a working tree on sig-3's post-route layout held the port registers (those of ``mc_*`` and ``res_*``, as the clock tree stage lists them) within 40 ps, or their value at the start, of the mean late arrival at SS. It kept no swap: by that measure the worst port register already stood 48.0 ps from the mean, where sign-off, which takes each register midway between its early and late arrival, read 44.1 ps, and every swap moved it up by a few tenths. The guard was not committed. A measure that follows sign-off's, with the early arrivals of the slow corner, is the next change to it. The capacitance pin ``_21114_/Y`` breaks its limit only at TT and FF, and the repair session's split step did not report it.

The project's checks on sig-5's final netlists (``make -k checks LEVEL=gpm_top THREADS=4``) passed except flat timing: SLVT 13.6% and utilization 9.6%, 39 chains, scan shift of 12,728 bits, four-state reset on the RTL and the netlists, both latencies (6 and 4 edges against 6 and 5), and the power case (workload heavier in the partition, March at the top, 62.01 mW in all). Flat timing (runs/excerpts/flat_timing_sig5.txt) read hold as met (+5.5 ps at SS, +1.1 ps at FF) and setup -49.0 ps at SS through the partition pins' slow edges, as on sig-3's layout.

``make signoff`` from a clean checkout, run sig-4
-------------------------------------------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit dd6f0f8 (the commit of sig-3's layout with one comment changed in the post-route repair script) into an empty build folder, beside the work above. It built both levels from synthesis to GDS and ran both sign-off runs and every check, in 4 h 52 min (291.5 min of wall time, with the other runs of this pass sharing the machine). The target ended with status 1, as it must while the top is not signed off. Stage times (s):

.. list-table::
   :header-rows: 1

   * - level
     - synthesis
     - floorplan
     - power grid
     - placement
     - clock tree
     - route
     - post-route repair
     - final
     - GDS
   * - gpm_part
     - 53
     - 14
     - 6
     - 271
     - 257
     - 2,434
     - 1,136
     - 461
     - 7
   * - gpm_top
     - 24
     - 15
     - 11
     - 848
     - 183
     - 2,441
     - 2,258
     - 578
     - 18

Its results equal sig-3's. The final netlists and DEF of the partition, its views, and the top's placement, tree and final netlist are byte for byte those of sig-3, and the sign-off figures written by ``--record`` left runs/signoff.csv unchanged. The partition ended **SIGNOFF PASS gpm_part, 26 passed** and its checks passed. The top ended **SIGNOFF OPEN gpm_top, 25 passed; open: slack, clocks, electrical** (setup -16.6 ps, capture-mode port skew 105.0 ps, 3 slew pins and 1 capacitance pin, as in sig-3). In that checkout the lock check does not apply, since the locked originals do not lie beside it, so the partition counts 26 checks against sig-3's 27. The top's count stays at 25 because its levels check passes there, the pending file of dd6f0f8 having lost the two rows that failed sig-3's. The top's checks passed except flat timing, which at dd6f0f8 still read the parasitics with ``-path`` (setup -16.6 ps, hold -19.1 ps at SS and -10.9 ps at FF, as in sig-3). The power case passed with 62.02 mW in all, March heavier at the top and the workload in the partition.

On the main build the partition's post-route repair then ran again with the scripts of commit 80d6c69 and wrote the same database, so that ``make gds chains LEVEL=gpm_top THREADS=12`` at the last commit of this pass finds every stage of both levels up to date on the build of sig-3 and sig-5.
