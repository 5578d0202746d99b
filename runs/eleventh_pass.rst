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
