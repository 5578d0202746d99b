Ninth pass: the partition's port registers, buffer removal at the top and the rst_n pin
=======================================================================================

Partition port skew
-------------------

Run sig-6's partition failed sign-off's port skew at 62.6 ps (SS, against 47.15). Its late port registers all sat in one tree, the tree of the free registers (``clk_regs``), which the tree builder feeds through a chain of six delay buffers. On sig-6's routed partition, grouped by tree (placement estimate, SS, offset from the mean register arrival of 461.7 ps)::

    tree                   registers   mean offset   worst
    clk_regs, port             67         +47.9       +58.7
    clk_regs, other           334         +36.4       +59.0
    segment_clk, port         496          -6.4       +6.4
    u_load.stage_clk          852         -28.3       -39.6
    u_edge.prefix_clk         962         -19.4       -25.1

The first attempt gave the partition the top's port-skew pull, which hangs each late leaf one or more levels up its branch. Its measurements at the tree stage came before legalization, and the port registers then read 30.8 ps from the mean where the legalized stage read 58.7 ps, so the pull now legalizes before each measurement. On legalized trees the pull hung 16 leaves of ``clk_regs`` on its upper nets, whose extra load slowed the rest of that tree: 241 registers came 60 to 115 ps after the mean, and setup at the tree stage read -76.4 ps (``u_edge.band_boundary[3]_reg``, launched at 557 ps against a 428 ps capture). The pull was dropped for the partition (commit 4110967).

Since the whole ``clk_regs`` tree lay late, its root moves instead (commit 1a6d0f2). While the tree's registers lie more than 12 ps late on average, its root buffer takes its input one delay buffer higher up the chain, and a delay buffer left without a load is removed::

    cts: clkbuf_regs_0_clk with 401 registers 38.3 ps late, moved above delaybuf_27_clk
    cts: delaybuf_27_clk drives nothing now, removed
    cts: clkbuf_regs_0_clk with 401 registers 15.8 ps late, moved above delaybuf_26_clk
    cts: delaybuf_26_clk drives nothing now, removed
    cts: root balance round 3, mean 458.1 ps, 0 roots moved

After the tree stage the worst port register lies 42.6 ps before the mean (``u_bist.fail[0]_reg``), with none over 47.15 ps, and the stage reads -4.3 ps of setup at SS.

Buffer removal at the top
-------------------------

The top's setup repairs removed buffers. At the tree stage of sig-6 the repair removed 482, and ``u_part3/bc_data[313]`` then hung at the end of a 320 um hop from the spine (196 ps of edge against its 150 ps limit, -110.5 ps of setup). After routing it removed 11, and ``bc_data[221]`` of ``u_part1`` and ``u_part3`` hung on one BUFx3 with 351 ps of edge. A removal merges two nets, which is where the incremental global route had stopped on GRT-0013. The top's setup repairs now keep every buffer (``setup_repair_keeps_buffers``), the post-route repair works to a 10 ps margin with two further rounds, and the route stage's repair keeps 35% of slew and 20% of capacitance in hand.
