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

Partition rebuild and sign-off
------------------------------

The partition was rebuilt from its tree stage at commit 1a6d0f2 (run sig-7, 8 threads). The tree stage reproduced the trial exactly. Its post-route repair swapped 301 cells to SLVT and slowed 261 for hold, and the reroute of 52,529 nets ended with 0 violations::

    final func slow: worst slack max 9.3, tns max 0.0, worst slack min 14.3, tns min 0.0
    final func fast: worst slack max 214.5, tns max 0.0, worst slack min 6.3, tns min 0.0

Sign-off is SIGNOFF OPEN with 27 checks passed, and only ``clocks`` open::

    port_skew/func/SS/clk 0.059636 ns (at most 0.04715), scan_lockup_6_end/CLK at 0.4735, mean 0.4138; 2 of 580 port registers over
    port_skew/func/TT/clk 0.042118 ns (at most 0.04715), scan_lockup_6_end/CLK at 0.3404, mean 0.2983; 0 of 580 port registers over
    port_skew/func/FF/clk 0.033243 ns (at most 0.04715), u_bist.fail[2]_reg/CLK at 0.2022, mean 0.2355; 0 of 580 port registers over
    slew/func/TT 43.963 ps (at most 60), u_accum.bank[1042]_reg/CLK; 0 of 7474 pins over

::

    run     port skew at SS   over      setup SS   hold FF   clock-pin slew TT
    sig-6   62.6 ps           23 of 580   +6.2       +8.5      41.8 ps
    sig-7   59.6 ps            2 of 580   +9.3       +6.3      44.0 ps

The worst port register is now a chain-end scan lockup. Each chain ends on a lockup latch that drives ``scan_out``, and the latch takes the clock of its chain's last register, here from the ``u_ram0.data_clk`` tree, which lies some 34 ps after the mean. Those latches are port registers to sign-off, but the tree stage does not treat them apart. Moving them to a leaf near the mean, or balancing the late gated trees as the top does with its clock gates, is the next partition change. It was not made in this pass, because the top had already started on sig-7's partition views. The project checks pass (SLVT 7.2%, utilization 67.0%, 9 chains, scan shift of 2,705 bits).

Top setup in sessions with three corners
----------------------------------------

Trial flow-top-7 took the top's new setup repairs (every buffer kept, a 10 ps margin, two more rounds) through routing and the post-route repair on sig-6's placement and partition views. The tree stage read -67.1 ps at SS (sig-6: -110.5 ps), hold on the global routes -64.8 ps before the repair and -2.9 ps after it, and the post-route repair ran both further rounds without a stop. Its repair session and the post-route session, which load SS, FF and TT together, left -22.2 and -27.0 ps on ``rst_n`` into ``u_part3/rst_n``. A session with SS alone read the same rerouted layout at +30.2 ps, its worst paths the ``mc_*`` inputs into the writer. A probe session with the three corners and the flow constraints chose ``u_store.u_bank11.raddr_q[2]_reg`` as port reference, whose clock came 63 ps after the mean, and read -93.5 ps on that path. The post-route session takes the slow corner's reference pin (``u_writer.beat_data[20]_reg``) and still read -27.0 ps, so part of the difference lies elsewhere; it was not found. The repair sessions therefore see the port paths some 60 ps worse than a session of one corner does, and repair them with margin to spare. The final stage times one corner at a time, as sign-off does.

The ``rst_n`` port stood at the west end of the north edge, 573 um from ``u_part3/rst_n``. It now stands after ``scan_en``, about 283 um from the west end, which shortens that path to some 190 um (commit e9f8b95). This was decided on the three-corner figure above; it stays, since it shortens the reset's longest path by 380 um.

Top placement: one long unbuffered net
--------------------------------------

The top's rebuild on sig-7's partition views (run sig-7) read -130.6 ps at placement with ideal clocks and -104.0 ps at the tree stage, where sig-6's placement had read +29.9 ps. All seven failing endpoints were ``u_merge.res_data[29..38]`` from ``u_merge.running_pair[1]_reg``, through the pair table's select logic, which the placer put beside ``u_config`` at the west (x = 95 um) while the merge stands at the east (x = 430 to 470 um)::

     1   69.0   27.1   34.7   76.5 v place12451/Y (BUFx24_ASAP7_75t_SL)
     6   12.8   63.7  447.2  523.6 v place12447/Y (BUFx12f_ASAP7_75t_SL)
     1   34.1   30.9  132.8  844.3 v place8945/Y (BUFx12f_ASAP7_75t_SL)
     1    0.9   21.7  128.3  972.6 v place8943/Y (BUFx6f_ASAP7_75t_SL)

One BUFx24 drove 69 fF over 385 um, with 447 ps of wire delay and a 64 ps edge. The edge was within the limit, so the slew repair left the net as it was. The select logic stood at the west in sig-6's placement too. The placement and route-stage repairs now add repeaters to nets over 150 um at the top (commit a24d0fb). On the second try the slew repair found 65 long nets and added 137 buffers, yet setup read -147.8 ps on the same paths: the setup repair that follows it removed 15 buffers, and the long net was again one hop between two buffers. The placement's setup repair now keeps every buffer as well, as the tree and post-route repairs already did (commit 160173d)::

    try                                   placed setup   tree stage setup   tree stage hold (FF)
    sig-7, first                             -130.6          -104.0               -
    repeaters over 150 um                    -147.8          not run              -
    and no buffer removal at placement        +37.0           +0.1              -57.9

The worst placed paths are still the merge's, now at +37.0 ps. The tree stage's hold repair stopped at -57.9 ps at FF on ``mc_size[0]`` into ``u_writer.pending_size[0]_reg``, whose setup leaves it no room; the route stage repairs hold on the global routes, as in trial flow-top-7.

Top rebuild to GDS
------------------

The top was then built from placement to GDS on sig-7's partition views at commit 160173d (run sig-7, 8 threads, ``make gds chains LEVEL=gpm_top THREADS=8 PART_VIEWS_FROM=synth``, so that the partition's stages, stale only in scripts whose changes it does not read, were not run again). Its stage figures::

    stage                                   setup (SS)     hold (FF)
    placement, ideal clocks                   +37.0            -
    tree stage                                 +0.1           -57.9
    global routes, before and after repair   -124.4, -105.7   -84.0, -18.6
    extracted, before the post-route repair   -72.1           -12.1   (three corners)
    after the repair and two rounds           -35.4           +17.6   (three corners)
    extracted after the reroute               -26.4            -0.2   (three corners)
    after the post-route swaps                -17.6            -0.2   (three corners)
    final stage, one corner a session         -20.2            -0.2   (func, bist, capture, tap)

The reroute of 26,969 nets ended with 0 violations and no wire above M7, and no pin was over its slew or capacitance limit after it. In the shift mode hold read -5.8 ps at FF, on ``mc_valid`` into ``u_writer.job_cause[0]_reg``.

The final stage's worst setup path is ``mc_tag[1]`` into ``u_sequencer.seq_next_pair[3]_reg``, 20.2 ps short::

                      876.2  876.2   clock network delay (propagated)
                      380.0 1256.2 ^ input external delay
                             1662.2   data arrival time
                      746.1 1689.1   clock network delay (propagated)
                              -20.2   slack (VIOLATED)

The input's 380 ps count from the port reference register (``u_config.staged_pairs[118]_reg``, at the mean late arrival of 874 ps), while the capturing register's clock is taken early, 130 ps before it. Its late arrival lies only 22 ps before the mean; the rest is the 5% derate of each side over some 870 ps of clock latency, which no common path takes back, because the launch is the reference pin's clock. Nine levels of the job compare (``XNOR2``, ``OR4``, ``OR5``, ``OR5``, ``OR2``, ``OR3``, ``AND2``, ``OA211``) then take 340 ps. The same class of path was sig-5's -1.9 ps. It is a port-path budget question (logic depth after a west input against the tree's latency under OCV), and no repair of sizes or flavors has closed it in three rebuilds.

Top sign-off
------------

Sign-off of sig-7's top (``signoff run -j 8 signoff/gpm_top.toml --record``) gave SIGNOFF FAIL with 24 checks passed, DRC, LVS, IR drop, routing, parasitics, gate-level runs and power (334.0 mW) among them::

    slack setup/func/SS -0.020227 ns (at least 0), mc_tag[1] to u_sequencer.seq_next_pair[3]_reg/D; 21 of 9555 endpoints miss
    slack hold/func/FF -0.000201 ns (at least 0), tms to u_tap.state[11]_reg/D; 1 of 9543 endpoints miss
    clocks port_skew/func/SS/clk 0.049499 ns (at most 0.04715), u_writer.write_field[2]_reg/CLK at 0.872, mean 0.8225; 58 of 306 port registers over
    clocks slew/func/TT 180.88 ps (at most 60), u_config.staged_pairs[6]_reg/CLK; 1 of 2705 pins over
    electrical pending/* nothing fails under the pending row gpm_top:electrical: remove the row
    crossings other/rst_n: ring_rst_n: matches no crossing that an earlier entry has not taken

Electrical now passes at every corner, the partition pins' 150 ps budget included, so its pending row was removed. Capture-mode port skew equals func (sig-5: 103.3 ps), since the resets are held inactive in capture. The crossing entry for the shift mode named ``ring_rst_n``, for which the check found no crossing; why it found one for ``rst_n`` under the same entry, in a mode it does not search, was not settled. Without ``ring_rst_n``, ``signoff run --only crossings`` on the same build passed 20 of 20 items. The entry was changed in the configuration, and the full sign-off was not run again.

Flat timing (``checks/flat_timing.py``) read setup -20.2 ps at SS in func, bist, capture and tap (TNS -172.8 ps), the top's own ``mc_tag[1]`` path, and hold -0.2 ps at FF and -5.8 ps in shift at FF. Sig-5 had read -49.0 ps through a partition pin, which the 150 ps pin budget removed. The other top checks passed (SLVT 11.9%, chains, scan shift of 12,728 bits, four-state reset, both latencies, BIST on the final netlists in 6,012 cycles).

The netlist capture check passed (39 chains, 32,434 of 32,434 unloaded bits as the reference). Not run in this pass: the top's power case, which had not finished when this record was written; ``make signoff`` from a clean checkout, any stage at the last commit, whose shared stage setup (``common.tcl``) now derives the repair options that the settings ask for once, where four stage scripts each derived them (the same options, checked in a session of each level), and the hand-off target.
