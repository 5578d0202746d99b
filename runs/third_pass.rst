Third pass: post-route repair at the top, gate-level runs, and make signoff
===========================================================================

This record covers run flow-top-3, the sign-off run so-gs-1 of the gate-level runs, the post-route repair trials eco-top-1, eco-part-1 and eco-top-2, and the run sig-1 of ``make signoff``. Every OpenROAD run used 6 threads.

Top, run flow-top-3
-------------------

``make gds LEVEL=gpm_top THREADS=6`` at commit 5fd0529, in a build of its own on the views of flow-part-2, with hold repair on the global routes again. That repair found 800 endpoints at -86.6 ps, inserted 111 buffers in two calls and then stopped at -41.1 ps on 22 endpoints (RSZ-0064, "unable to repair all hold checks within margin"): the global routes read setup some 100 ps worse than the extracted layout (-147.8 ps here), so most hold buffers would have broken the setup margin there. Detailed routing ended with 0 violations; 29 nets had wires on M8, though no net had a guide there.

.. list-table:: Final timing of flow-top-3 (ps, extracted, from the final stage's reports)
   :header-rows: 1

   * - mode
     - SS setup WNS / TNS
     - SS hold WNS / TNS
     - FF hold WNS / TNS
   * - func
     - -28.3 / -151.4
     - -11.2 / -31.7
     - -27.9 / -819.1
   * - bist, capture, tap
     - -28.3 / -151.4
     - -11.2 / -31.7
     - -33.3 / up to -6,520.9
   * - shift
     - +697.8
     - -11.2 / -31.7
     - -33.3 / -6,405.3

The worst hold paths run from ``u_store_bist.bist_wmask`` into the store regfiles' ``wmask_in`` pins, whose clock comes 85 ps after the launching register's at FF (596.6 against 511.5 ps), against the macro's 50 ps hold time. The worst setup path runs from ``mc_tag[0]`` through six gates into the enable of ``u_sequencer.u_job_gate.u_icg``, whose clock pin is 236 ps ahead of the port registers' mean at SS. flow-top-3 was not signed off.

Gate-level runs, so-gs-1
------------------------

so-top-2 had failed gatesim in all 22 runs: from a random start, the partition's assertions, which the top's netlist runs take from the partition's RTL, fired at time 0, before any reset had reached the partition (``gpm_part.sv``, ``gpm_part_edge.sv`` and ``gpm_part_load.sv``). The bench now holds the design's assertions off (``$assertoff``) until ``rst_n`` has been low for four cycles, when its own checks start (commit f7dc48b). ``signoff run signoff/gpm_top.toml --only gatesim,bench`` on the netlists of flow-top-2: bench 16 of 16 items, gatesim 22 of 22 runs pass (the 23rd item asked for the pending row to go, and it went).

Post-route repair trials
------------------------

- eco-top-1: the eco stage on flow-top-3's routed database, with ``repair_timing`` on the extracted wires after the flavor swaps (working tree of commit 6bfe6ce, without its setup repair and with every cell free to move). The hold repair found 829 endpoints at -33.3 ps and reached +6.0 ps with 13 buffers. The legalizer then moved cells around them, and 941 cells counted as new, moved or resized, so 1,496 nets lost their wires. The detailed router, given those nets, took 17 minutes for its first pass (2,732 violations), and stopped after 45 minutes on a pin without access point (DRT-1231, ``u_store.u_bank10.waddr_q[0]_reg/SI``), on a net that the repair had not touched. Commit 6bfe6ce therefore locks the unchanged cells around the legalizer and routes every signal wire again from the updated guides, with pin access found anew.
- eco-part-1: a rule check by the detailed router's own ``check_drc`` over the whole partition after routing (flow-part-2's routed database). It found 660 markers on 220 signal nets (438 end-of-line keep-out, 101 metal spacing, 53 end-of-line spacing, 48 corner spacing, 20 minimum width), where the router had reported 0 and sign-off's routing check 1. Routing those 220 nets again reached 0 router violations, and the next check found 455 markers on 98 nets. The whole-die check does not judge as sign-off does, so the step was taken out again; the partition's one marker stays open.

- eco-top-2: the eco stage of commit 6bfe6ce on flow-top-3's routed database, then its final stage (3 threads, timing only; not streamed). After the flavor swaps (setup -37.2 ps), the setup repair inserted 2 buffers, resized 12 cells and cloned 1 and stopped at -20.5 ps on the enable of ``u_sequencer.u_job_gate.u_icg`` (RSZ-0062); the hold repair found 823 endpoints and reached +6.0 ps with 145 buffers. The legalizer moved the unlocked cells by 14.5 um in all. Every signal wire (28,639 nets) was then routed again from the guides: 0 violations after five passes and 39 minutes, and no net above M7. The stage took 51 minutes at low priority.

.. list-table:: Final timing of eco-top-2 (ps, extracted)
   :header-rows: 1

   * - mode
     - SS setup WNS / TNS
     - SS hold
     - FF hold WNS / TNS
   * - func, bist
     - -17.3 / -102.4
     - +5.5
     - -8.3 / -35.9
   * - capture, tap
     - -18.1 / -150.5
     - +5.5
     - -8.3 / up to -40.4
   * - shift
     - +697.9
     - +5.5
     - -1.4 / -1.5

The hold repair had judged the old wires, and the full reroute moved hold by up to 14 ps: the worst path now runs from ``mc_first`` into ``u_writer.final_beat_reg``, whose clock comes 93 ps after the ports' reference at FF. Commit e7e4f37 gives the top's post-route repair a hold margin of 20 ps.

- so-eco-2: ``signoff run --only slack,clocks,routing,antenna,electrical,parasitics`` on eco-top-2 (its own build, with the partition views of flow-part-2). Routing passes: no net above M7. Parasitics pass. Electrical fails on two pins just over the slew limit at SS, ``input361/A`` (322.5 ps, the input buffer of ``scan_in[17]``, placed 110 um from its pin) and ``place6892/A`` (321.1 ps, 128 um from its driver); commit 9b0d69c adds a slew repair to the post-route repair, which no run has used yet. Slack: setup -17.3 ps at SS in func and bist (``u_reader.s2_p0`` into ``u_spine.bc_data``) and -18.1 ps in capture and tap (``u_bist.bist_active_reg`` into a regfile's ``wmask_in``); hold -8.3 ps at FF. Clocks: port skew 58.0 ps at SS against 47.2 (``u_merge.res_data[34]_reg`` early, 11 of 306 port registers), 80.1 ps in capture (620 port registers there); clock-pin slew 92.7 ps at TT against 60 on 26 pins.

  The clock-pin slew was read in an own OpenSTA session on the typical SPEF: the leaf buffer ``clkbuf_leaf_8_clk_regs`` (BUFx12, 12 loads, 26.6 fF) has 22.4 ps of slew at its output and 89.0 ps at ``u_store_bist.expect_check[62]_reg/CLK``, 25.8 ps of wire delay later, and its branch buffer drives 15 loads (49.5 fF) with 65 ps of delay. The tree stage estimates clock wires at M5's resistance while its leaves route from M4 up; that estimate, and the leaf clusters' size, are the next things to look at.

make signoff, run sig-1
-----------------------

``make signoff THREADS=12`` in a clean checkout of commit 6bfe6ce with an empty build folder, started at 01:41. A first start at 6 threads was stopped after 37 minutes, in the partition's route stage, for a thread count that lets the run end within the working day; nothing of it was kept. At 02:17, while the partition's route stage ran, the checkout was moved to commit e7e4f37, whose only change to the flow is the top's post-route hold margin (``flow/settings/final_gpm_top.tcl``, which no partition stage reads); every top stage therefore ran at e7e4f37.

Stage times (s): partition synthesis 54, floorplan 16, power grid 7, placement 307, clock tree 281, route 1,990, post-route repair 80, final 463, GDS 9; top synthesis 29, floorplan 17, power grid 12, placement 1,027, clock tree 144, route 2,283, post-route repair 2,202, final 599, GDS 18. The partition's sign-off and checks ran beside the top's build.

Partition. Its netlist, DEF, LEF and Liberty views are byte-identical to those of flow-part-2 (checked with ``md5sum``), so its figures stand as before: SS setup +5.9 ps, FF hold +6.1 ps in every mode, 0 router violations. ``signoff run``: SIGNOFF OPEN, 26 checks passed, routing open on its pending row (the same corner-spacing marker). Its checks pass: SLVT 7.1%, utilization 66.8%; 9 chains balanced, locked and as described; scan shift through 9 chains, 2,705 bits.

Top. The global routes read as in flow-top-3 (setup -147.8 ps, hold -86.6 ps, 0 overflow), and their hold repair again stopped at RSZ-0064 after 111 buffers. With pin access found before the ceiling layer is opened, the detailed router left no net above M7 (0 router violations), where flow-top-3 had 29 on M8. The post-route repair swapped 1,257 cells to SLVT (setup -37.2 ps), repaired setup to -20.5 ps on the enable of ``u_sequencer.u_job_gate.u_icg``, added 340 hold buffers to reach +20.0 ps on the old wires, and routed 25,580 nets again: 0 violations, no net above M7.

The top after its post-route repair and reroute (the final stage's picture, power nets hidden):

.. image:: gpm_top_final_sig1.png

.. list-table:: Final timing of sig-1, top (ps, extracted, from the final stage's reports)
   :header-rows: 1

   * - mode
     - SS setup WNS / TNS
     - SS hold
     - FF hold
   * - func
     - -19.6 / -101.4
     - +15.2
     - +0.5
   * - bist
     - -19.6 / -101.4
     - +15.2
     - +5.2
   * - capture, tap
     - -41.7 / -318.5
     - +15.2
     - +0.5
   * - shift
     - +697.8
     - +15.2
     - +0.5

Hold now holds at every corner and mode. The worst setup path in capture and tap runs from ``u_bist.bist_active_reg`` through three hold buffers of the post-route repair, which drive nine loads with 81 ps of slew, into a regfile's ``wmask_in``; the repair judges both by the implementation constraints alone, and why its setup check let these buffers stand is not yet read.

Top sign-off in sig-1: SIGNOFF FAIL, 23 checks passed, among them DRC, LVS, IR drop, parasitics, corners, crossings, constrained, exceptions, sdc, macros, power (333.3 mW), gatesim (22 of 22), bench, coverage and mutants.

- routing fails only on its pending row, which had nothing left to hold: no net lies above M7. The row is gone from ``signoff/pending``.
- electrical: one pin over the slew limit at SS, ``input361/A`` at 322.5 ps against 320 (the input buffer of ``scan_in[17]``), as in so-eco-2.
- record: the run was not recorded (``make signoff`` runs without ``--record``), and its figures moved from so-top-2's: cell area 3,663.8 against 3,398.2 um2, hold slack +0.5 against -75.7 ps, 36 exceptions against 34.
- slack (open): setup -19.6 ps at SS in func and bist (``mc_tag[0]`` into ``u_sequencer.visit_timer[2]_reg``, 8 endpoints) and -41.7 ps in capture and tap (``u_bist.bist_active_reg`` into ``u_store.u_bank13.u_macro/waddr_in[5]``, 19 endpoints); hold passes everywhere.
- clocks (open): port skew 55.9 ps at SS against 47.2 (``u_merge.res_data[34]_reg`` early, 12 of 306 port registers; 76.3 ps over 620 port registers in capture); clock-pin slew 87.6 ps at TT against 60 on 31 pins.
- levels (open): the partition's run says OPEN.

The top's checks. In sig-1's own build they run after its sign-off, and the power case alone simulated for about 46 minutes on the placed netlists, so they ended after this record was written. The same checks were run by ``make -k checks LEVEL=gpm_top THREADS=4`` from the same checkout on a copy of sig-1's build (both levels' folders, copied once the top's GDS existed):

- netlist share: SLVT 10.2% of the standard cells; chains: 39 chains balanced, locked and as described; scan shift through 39 chains, 12,728 bits; four-state: no control output unknown after reset, on the RTL (35,844 checks) and on both final netlists (124,836 checks); latency: store read to line write at most 6 edges, result at most 4, on the RTL and on the final netlists. All pass.
- flat timing stopped with ``FAIL settings of gpm_top: final_report_modes is not set``: it read the top's main settings, while the report modes and corners stand in its final-stage settings. Commit ab8977f reads those. Run from ab8977f on the same copy, it reads setup -17.8 ps and hold -71.9 ps (TNS -11,789 ps) at SS in func and bist, and hold -28.7 ps in shift. The worst hold path runs from ``mc_data[112]`` into ``u_writer.beat_data[112]_reg``: the input delay counts from a clock arrival of 678.1 ps, where the top's own timing counts from 855.7 ps. The mode constraints find the port reference as the mean arrival of the registers they see, and in the flat session those include the partitions' registers. Sign-off's port budgets count only the top's registers, so flat timing's port paths are not yet judged against the same reference. At FF it reads hold -66.0 ps in func, bist, capture and tap and -20.9 ps in shift, and setup +260.1 ps; capture at SS reads setup -41.7 ps and hold -93.1 ps. It fails, on the negative slacks and on 50,926 unconstrained endpoints in shift at both corners: the partitions' registers behind clock gates whose test enable the shift mode holds at 1, which OpenSTA does not pass an edge through. The top's own final reports time shift with scan_en free for that reason (``scan_en_free_modes``); flat timing does not yet.
- the power case had not ended at this writing.

``make signoff`` in sig-1 therefore ends with a failing status, from the flat timing check of its commit.
