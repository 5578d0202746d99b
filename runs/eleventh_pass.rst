Eleventh pass: clock swaps after routing at both levels
=======================================================

Partition: an early port register
---------------------------------

Run sig-8's partition missed sign-off's port skew at SS by one early register, ``u_bist.fail[2]_reg``, 47.6 ps before the mean against 47.15. The post-route step that swaps the clock buffers above late port registers to a faster flavor (``speed_late_port_leaves`` of the top) now also swaps those above early ones to a slower flavor, and both levels run it (``balance_port_leaves`` in ``eco_clock.tcl``, commit cc5409c). A swap is judged by the distance beyond the target summed over the port registers, so one swap may move several registers at once. Its hold floor is 2 ps, and the flavor swaps of early data cells run after it to restore the 6 ps hold margin.

In a probe on sig-8's final partition the slower leaf above the register (``clkbuf_leaf_19_clk_regs``) was refused, since it left hold at -1.0 ps, and the branch above it was taken. The partition was then rebuilt from its post-route stage (run sig-9, 8 threads), with the same result as the probe::

    eco: port skew 47.6 ps over 578 port registers before the clock buffer swaps
    eco: clkbuf_2_3_0_clk_regs to BUFx12_ASAP7_75t_R for later clocks, excess 1.8 ps, port skew 45.8 ps, setup 7.9 ps, hold 3.7 ps
    eco: clkbuf_leaf_8_u_ram0.data_clk to BUFx12_ASAP7_75t_SL for earlier clocks, excess 0.0 ps, port skew 40.8 ps, setup 7.9 ps, hold 3.7 ps
    eco: pass 1 slowed 6 cells, hold 8.0 ps

Sign-off (``signoff run -j 6 signoff/gpm_part.toml --record``, run sig-9)::

    PASS  clocks       20 of 20 items passed, 1013 s
    port_skew/func/SS/clk 0.039554 ns (at most 0.04715), u_ram0.data_q[151]_reg/CLK at 0.4443, mean 0.4047; 0 of 580 port registers over
    SIGNOFF PASS gpm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first sign-off of sig-9, inside ``make signoff``, failed only on the pending row of the partition's clocks, which no longer matched a miss. The row was removed and sign-off run again on the same build.

::

    run     port skew SS   TT        FF        setup SS   hold FF   sign-off
    sig-8   47.6 ps        37.3 ps   32.6 ps   +7.8       +5.3      SIGNOFF OPEN, 27 passed
    sig-9   39.6 ps        31.3 ps   29.2 ps   +7.9       +8.0      SIGNOFF PASS, 28 passed

The project checks pass on sig-9's partition (SLVT 7.2%, utilization 67.1%, 9 chains of 829 and 830 flip-flops, scan shift of 2,705 bits).

Partition views without on-chip variation
-----------------------------------------

Run sig-8's flat analysis read ``u_spine.bc_data[312]_reg`` into ``u_part3/segment_data[312]_reg`` at -10.3 ps, where the top's analysis on the partition view read -1.4 ps at the pin. A session of sig-8's partition alone, in the slow corner with the view session's constraints and a 150 ps edge at the pin, gives the setup of that pin relative to the clock pin as the data path plus the register's setup less the clock path::

    with the 5% derates       255.8 + 19.4 - 310.9 = -35.7 ps
    without derates           243.7 + 19.4 - 327.3 = -64.2 ps
    slow view (fall)                                 -64.2 ps

``write_timing_model`` therefore writes the checks without the derates. The faster real edges give part of the difference back (67 ps at that pin in the top), which leaves the 8.9 ps seen flat. The top's post-route session now times the partition clock pins with 10 ps more setup uncertainty (``partition_setup_guard``), which its mode constraints and sign-off do not carry.

A first top build of sig-9 took the guard into every stage, through placement. Its placement read +14.4 ps (sig-8: +33.9 ps), and its tree left the writer's port registers 63.7 ps after the mean, behind two repeaters of one clock net (``max_length12817`` and ``wire12818``) that the tree stage's leaf pull does not climb past (sig-8: 20.1 ps behind one). It was stopped in the route stage, and the guard moved to the post-route session alone (commit e38a945).

Top: clock swaps for setup
--------------------------

Run sig-8's top missed setup at SS by 2.4 ps on four spine bits into partition pins, and flat timing by 10.3 ps on the same class of path. The broadcast registers at the spine's west end launch about 850 ps after the clock edge at SS, while the partition input registers capture about 660 ps after it, and the paths into the broadcast registers kept 16.6 ps or more. The post-route step that slowed the clock buffers above late capture registers (``slow_late_leaves``) now also takes the faster flavor of the clock buffer above a late path's launch register, and it counts a partition's ``clk`` pin as a capture clock pin (``skew_late_paths``, commit cc5409c). In a probe on sig-8's final top, with the partition pin guard, it took setup from -12.4 ps to +1.7 ps by six slower buffers (among them the drivers of the ``clk`` pins of ``u_part1`` and ``u_part3``) and two faster broadcast leaves, and the port skew step took the port registers from 45.6 ps to 35.3 ps.

The top was rebuilt from its floorplan on sig-9's partition at commit e38a945 (``make gds chains LEVEL=gpm_top THREADS=8``). Placement, tree and routes went as in sig-8 (placed +33.9 ps, tree +0.2 ps and -55.6 ps of hold at SS, 0 router violations). The repair on the extracted wires left -8.0 ps and +20.0 ps (sig-8: -6.3 ps), and the reroute 0 violations with no wire above M7. The post-route session, which alone takes the 10 ps guard on the partition clock pins::

    eco: timing of the routed wires in 6_eco.odb
    worst slack max -19.4
    eco: port skew 45.7 ps over 615 port registers before the clock buffer swaps
    eco: clkbuf_3_5_0_clk_regs to BUFx12_ASAP7_75t_R for later clocks, excess 0.0 ps, port skew 37.2 ps, setup -10.5 ps, hold 2.0 ps
    eco: clkbuf_split_3 to BUFx12_ASAP7_75t_R for later clocks, setup -10.0 ps, TNS -33.3 ps, hold 2.0 ps, port skew 37.2 ps
    eco: clkbuf_leaf_8_clk to BUFx12_ASAP7_75t_R for later clocks, setup -1.7 ps, TNS -4.5 ps, hold 2.0 ps, port skew 37.2 ps
    eco: clkbuf_leaf_30_u_spine.bc_clk to BUFx12_ASAP7_75t_SL for earlier clocks, setup -1.1 ps, TNS -1.7 ps, hold 2.0 ps, port skew 37.2 ps
    eco: clkbuf_leaf_46_u_spine.bc_clk to BUFx12_ASAP7_75t_SL for earlier clocks, setup 4.8 ps, TNS 0.0 ps, hold 2.0 ps, port skew 37.3 ps
    eco: 0 cells slowed for hold

``clkbuf_split_3`` and ``clkbuf_leaf_8_clk`` drive the ``clk`` pins of ``u_part3`` and ``u_part1``, and ``clkbuf_3_5_0_clk_regs`` the leaves of the early result registers of ``u_merge``. The hold swaps after the clock swaps took no cell, since they refuse every swap while setup is under its 5 ps margin (4.8 ps here, with the guard). The final stage, on the mode constraints without the guard::

    final func slow: worst slack max 5.1, tns max 0.0, worst slack min 28.1, tns min 0.0
    final func fast: worst slack max 224.8, tns max 0.0, worst slack min 12.1, tns min 0.0
    final shift fast: worst slack max 757.1, tns max 0.0, worst slack min 1.5, tns min 0.0

The worst setup path is now ``u_reader.s2_p1[1]_reg`` into ``u_spine.bc_data[324]_reg``, the path into the broadcast registers whose clock the swaps brought forward.

Sign-off (``signoff run -j 8 signoff/gpm_top.toml --record``, run sig-9) gave SIGNOFF FAIL with 28 checks passed and electrical failed. Slack, clocks and levels now pass::

    port_skew/func/SS/clk 0.037254 ns (at most 0.04715), u_writer.cu_size[2]_reg/CLK at 0.8593, mean 0.822; 0 of 306 port registers over
    slew/func/TT 37.842 ps (at most 60), u_tap.state[4]_reg/CLK; 0 of 2705 pins over
    slew/func/SS 102 pins over; worst _27933_/A 0.4806 ns (at most 0.32), place9126/A 0.4774 ns (at most 0.32)
    slew/func/FF 96 pins over; worst _22148_/A 0.4645 ns (at most 0.32), _22149_/A1 0.4644 ns (at most 0.32)

The slew misses lie on 11 nets, each driven by a buffer of the placement's repair, with up to 116 loads (``net9456``) and 55 (``net12108``, the pair reader's select into the broadcast multiplexers). The repair session found them on the routed wires already (``_27933_/A`` at 475.7 ps), so the route stage left them over, where sig-8's route stage, on the same placement and tree, had left 333 ps that the swaps mended. The post-route repair mends slew by flavor swaps alone, and these drivers are SLVT already. In a probe on the final layout every one of the 11 drivers was swapped to ``BUFx24_ASAP7_75t_SL``, and the worst pin still read 443.1 ps, so the wires themselves are too long for one driver and the nets need repeaters. The post-route repair inserts none at the top, because ``insert_buffer -location`` stopped the stage in the detailed placer in run sig-6. The miss is listed in ``signoff/pending``, and sign-off run again with it gave SIGNOFF OPEN with 28 passed (IR drop 1.82%, power 334.5 mW).

The project checks (``make -k -j3 checks LEVEL=gpm_top THREADS=2``) pass on sig-9, flat timing among them::

    flat_timing: func slow setup 5.1 ps (TNS 0.0), hold 9.6 ps (TNS 0.0), 161 s
    flat_timing: shift fast setup 757.1 ps (TNS 0.0), hold 1.5 ps (TNS 0.0), 153 s
    PASS flat_timing gpm_top: 5 modes at slow and fast, worst setup 5.1 ps, worst hold 1.5 ps
    PASS netlist_share gpm_top: SLVT 15.4 %, utilization 10.1 %
    PASS scan_sim gpm_top: 39 chains, 12728 bits checked
    PASS netlist_bist gpm_top: 5 of 5 runs passed, cycles from start to done: clean 6012, ...
    PASS netlist_capture gpm_top: 39 chains of 829 to 858 flops, 32434 flops loaded, 6919 changed by the capture, 32434 of 32434 unloaded bits as the reference
    PASS power_case: heavier is workload for gpm_part and march for gpm_top, 62.05 mW in all

::

    run     setup SS   hold FF       port skew SS   flat setup   flat hold   slew SS          sign-off
    sig-8   -2.4       +9.2 (+0.8)   45.6 ps        -10.3        +0.8        passes           SIGNOFF FAIL, 26 passed
    sig-9   +5.1       +12.1 (+1.5)  37.3 ps        +5.1         +1.5        480.6 ps, open   SIGNOFF OPEN, 28 passed

Hold in parentheses is the shift mode's. Two weaknesses showed in this pass. The flavor swaps for hold after the clock swaps refuse every swap while setup is under its 5 ps margin, which it was with the guard (4.8 ps), so the top's post-route session left its hold at 2.0 ps on the estimate. And the tree stage's leaf pull climbs only through the tree builder's buffers, so a leaf behind the repeaters of a long clock net stays late (first top of sig-9).

Hand-off views
--------------

``make handoff THREADS=8`` ran on sig-9's build at commit 1564354, with the README edited in the checkout (the manifests say so). Every stage of both levels was up to date, and each view was read back once::

    PASS handoff gpm_part: 14 views in build/handoff/gpm_part, each read back, in 29 s
    handoff gpm_top: gds read back, gpm_top.gds read, 207 cells, top cells gpm_top; instances of gpm_part: u_part0 u_part1 u_part2 u_part3; 172 cells of the partition tree compared with 6_final.gds, 0 differ
    handoff gpm_top: sta slow func read back, nets 34175, clocks 3, unannotated drivers 0, partially annotated 0, nets without load 2, drivers without a net 204
    PASS handoff gpm_top: 15 views in build/handoff/gpm_top, each read back, in 23 s

A first call with ``THREADS=4`` found the partition's synthesis out of date, because a stage's record holds its command and the thread count, and it was stopped before it had changed any file.
