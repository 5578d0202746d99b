Tenth pass: chain-end lockups, port skew after routing and the top's clock steps
===============================================================================

Partition: chain-end lockups
----------------------------

Run sig-7's partition missed sign-off's port skew at SS by two chain-end lockup latches. Each chain ends on a ``DLLx1`` that drives ``scan_out``, so sign-off counts it as a port register, and the scan insertion had clocked it like the chain's last flip-flop, which sat behind a clock gate on a late tree (``scan_lockup_6_end`` on ``u_ram0.data_clk``, 59.6 ps after the mean). The tree stage now connects each such latch to the clock input of that gate before the tree is built, so the latch joins the free register tree (commit 49f76a7)::

    cts: 9 chain-end lockups clocked ahead of their clock gates

In shift every gate passes the clock, so the latch still opens on the falling edge after its flip-flop has shifted, and its hold against that flip-flop grows by the gate's tree delay.

The partition was rebuilt from synthesis to GDS at commit 49f76a7 (run sig-8, 8 threads). Synthesis, floorplan and placement were unchanged in content. The tree stage read -6.2 ps of setup at SS before routing, and the final stage::

    final func slow: worst slack max 7.8, tns max 0.0, worst slack min 9.3, tns min 0.0
    final func fast: worst slack max 245.6, tns max 0.0, worst slack min 7.8, tns min 0.0
    final shift fast: worst slack max 3170.8, tns max 0.0, worst slack min 5.3, tns min 0.0

Sign-off (``make signoff``, run sig-8) gave SIGNOFF OPEN with 27 checks passed. Port skew at SS is now set by an early register, 0.45 ps over the bar::

    port_skew/func/SS/clk 0.047598 ns (at most 0.04715), u_bist.fail[2]_reg/CLK at 0.3557, mean 0.4033; 1 of 580 port registers over
    port_skew/func/TT/clk 0.037312 ns (at most 0.04715), u_bist.fail[2]_reg/CLK at 0.2547, mean 0.292; 0 of 580 port registers over
    port_skew/func/FF/clk 0.03256 ns (at most 0.04715), u_bist.fail[2]_reg/CLK at 0.1986, mean 0.2312; 0 of 580 port registers over

::

    run     port skew at SS   over        worst register        setup SS   hold FF
    sig-7   59.6 ps           2 of 580    scan_lockup_6_end     +9.3       +6.3
    sig-8   47.6 ps           1 of 580    u_bist.fail[2]_reg    +7.8       +5.3

``u_bist.fail[2]_reg`` was the worst register at FF in sig-7 as well (33.2 ps). It lies early, and no partition step slows an early port register after routing; the top's post-route repair has such steps, and the partition's settings do not turn them on. That is the next partition change. The project checks pass (SLVT 7.2%, 9 chains of 829 and 830 flip-flops, scan shift of 2,705 bits).

Top: trial eco-top-8 on sig-7's routed top
-------------------------------------------

Sig-7's top missed sign-off in four places: setup -20.2 ps on ``mc_tag[1]`` into ``u_sequencer.seq_next_pair[3]_reg``, hold -0.2 ps at FF on ``tms``, port skew 49.5 ps at SS, and 180.9 ps of clock-pin slew at TT on ``u_config.staged_pairs[6]_reg``. Probes of its final layout found these causes:

- The sequencer's registers lie 22 to 30 ps before the mean on three leaves (``clkbuf_leaf_18``, ``_37`` and ``_21`` of ``clk_regs``), while the paths that they launch have 260 to 480 ps of slack, and their leaf buffers were already the slowest flavor.
- ``u_config.staged_pairs[6]_reg`` sits on a branch net (``clknet_3_3_0_clk_regs``) that feeds 17 leaf buffers 30 to 57 um from its driver. The tree builder put it there; it was so after the tree stage already.
- Two groups of port registers lay within 0.3 ps of the worst, one under ``u_writer.beat_clk`` and one on the ``clk_regs`` leaves 34 and 35. The routed clock wires put them at 49.5 ps, where the tree stage's placement estimate had read 25 ps.
- The post-route repair had left hold at 17.6 ps or more on every path, yet the final reports read ``tms`` at -0.2 ps and ``mc_valid`` into ``u_writer.job_cause[0]_reg`` at +3.4 ps (-5.8 ps in shift, whose reference register lies 10 ps earlier).

A new script of clock steps (``eco_skew.tcl``, commit 21ae303) gives the post-route repair three steps: a leaf buffer of their own for registers on branch nets, up to two clock buffers ahead of a leaf whose registers miss setup, and, after the reroute, faster flavors of the clock buffers above late port registers. In a probe session of SS, FF and TT on sig-7's final layout the leaf step took the three sequencer leaves to two buffers each (setup of their registers from -5.9, +0.7 and +2.7 ps to +32.6, +34.1 and +37.0 ps, D-pin hold 25.1, 15.6 and 2.3 ps), and the speed step swapped ten clock buffers::

    eco: clkbuf_4_10__f_u_writer.beat_clk to BUFx12_ASAP7_75t_SL, lateness 92.1 ps, port skew 45.9 ps, setup -9.8 ps, hold -15.5 ps
    eco: clkbuf_0_u_writer.beat_clk to BUFx12_ASAP7_75t_SL, lateness 2.1 ps, port skew 42.4 ps, setup -9.8 ps, hold -15.5 ps
    eco: 10 clock buffers sped for port skew, port skew 42.4 ps

The first swaps were judged by the worst port register alone and none was kept, since each moved only one of the two groups. The step now sums the lateness over 42 ps across the port registers.

The steps that add clock buffers did not run through the post-route repair:

- Made in the database alone, the moved register and the new buffers stopped the setup repair that follows on ``[ERROR EST-0104] inconsistent parasitics state``, in trial eco-top-8 and in four probes. The same move made before the incremental global route and the parasitic estimate started left the repair running.
- Made with ``insert_buffer``, the first buffer stopped the session in the detailed placer (``dpl::Opendp::pointOffMacro``, as in sig-6's gate step) unless ``detailed_placement`` had run in the session. With it, buffers went in, but taking out a buffer that did not help (``remove_buffers``) stopped the global router on GRT-0013.

Both steps therefore stay off (``eco_branch_registers`` and ``eco_leaf_skew_max_stages`` at 0, commit 2edaf33), and the top's setup and clock-pin slew misses stay open. Deciding the number of buffers before any is inserted, from the delay buffers' measured delay at each corner, would avoid the removal; that was not tried. The speed step and the input hold guards (``port_hold_guard`` of 10 ps on ``mc_*``, ``tap_hold_guard`` of 25 ps on the TAP inputs, implementation constraints only) went into the rebuild.

Top rebuild to GDS
------------------

The top was rebuilt from its floorplan to GDS on sig-8's partition views, inside ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit 2edaf33 (run sig-8, 8 threads). Its stage figures::

    stage                                    setup (SS)      hold (worst corner)
    placement, ideal clocks                    +33.9             -
    tree stage                                  +0.2           -65.8
    global routes, before and after repair   -166.1, -125.9   -93.2, -1.5
    extracted, after the flavor swaps          -29.7             -       (three corners)
    after the repair and two rounds             -6.3           +20.0     (three corners, flow constraints)
    after the reroute and post-route swaps      -2.4            -6.0     (three corners, flow constraints)
    final stage, one corner a session           -2.4            +9.2     (func, bist, capture, tap)

The reroute of 29,694 nets ended with 0 violations and no wire above M7. The hold figures of the flow constraints include the input guards, so -6.0 ps there is +4 ps or more against the mode constraints. In shift the final stage read +0.8 ps of hold at FF (sig-7: -5.8 ps).

The worst setup path is now the spine's, at -2.4 ps (4 endpoints, TNS -6.6 ps)::

                      856.9  856.9   clock network delay (propagated)
                18.8    0.0  856.9 ^ u_spine.bc_data[459]_reg/CLK (SDFHx1_ASAP7_75t_SL)
     1   20.2   41.1   99.7 1253.0 v place9571/Y (BUFx5_ASAP7_75t_SL)
     2   11.0   40.8   85.1 1338.1 v place9570/Y (BUFx3_ASAP7_75t_SL)
                44.3    6.7 1344.8 v u_part1/bc_data[459] (gpm_part)
                      348.1 1291.1   clock network delay (propagated)
                       57.0 1342.4   library setup time
                              -2.4   slack (VIOLATED)

Five repeaters carry the bit from the spine's west end to ``u_part1``, and the partition view's setup time at the pin is 57 ps. The sequencer paths from ``mc_tag`` that set sig-7's -20.2 ps are not among the four failing endpoints. Why they moved was not examined; no step of this pass aimed at them, since the leaf step stayed off.

The port-skew speed step found the port registers at 45.7 ps before it and swapped one leaf buffer (45.6 ps). The rebuilt tree has no register on a branch net, so the clock-pin slew miss of sig-7 is gone without the branch step (37.8 ps at TT, ``u_tap.state[4]_reg``).

Top sign-off
------------

Sign-off of the rebuilt top gave SIGNOFF FAIL with 26 checks passed, DRC, LVS, IR drop, routing, crossings (20 of 20), electrical, gatesim and power among them::

    slack setup/func/SS -0.002401 ns (at least 0), u_spine.bc_data[459]_reg/QN to u_part1/bc_data[459]; 4 of 9555 endpoints miss, by 0.006586 ns in all
    clocks port_skew/func/SS/clk 0.045648 ns (at most 0.04715), u_merge.res_data[0]_reg/CLK at 0.7751, mean 0.8207; 0 of 306 port registers over
    clocks port_skew/func/TT/clk 0.035425 ns (at most 0.04715), u_merge.res_data[0]_reg/CLK at 0.5877, mean 0.6232; 0 of 306 port registers over
    clocks slew/func/TT 37.842 ps (at most 60), u_tap.state[4]_reg/CLK; 0 of 2705 pins over
    clocks pending/* nothing fails under the pending row gpm_top:clocks: remove the row
    levels gpm_part: report.json says OPEN

Hold passes in every mode at both corners. ``clocks`` failed only on its pending row, which is removed. ``levels`` stays open while the partition is open.

::

    run     setup SS   TNS       hold FF   port skew SS   clock-pin slew TT   sign-off
    sig-7   -20.2      -162.9    -0.2      49.5 ps        180.9 ps            FAIL, 24 passed
    sig-8    -2.4        -6.6    +9.2      45.6 ps         37.8 ps            FAIL, 26 passed (clocks: stale pending row only)

Checks of the top
-----------------

The top's checks ran three at a time (``make -k -j3 checks LEVEL=gpm_top THREADS=4``) after ``make signoff``'s own run of them was stopped. SLVT share 14.3%, the 39 chains, scan shift of 12,728 bits, four-state reset on RTL and netlist, both latencies on RTL and netlist, BIST on the final netlists (5 of 5 runs, 6,012 cycles) and one scan capture through the 39 chains (32,434 of 32,434 unloaded bits as the reference netlist) pass. The power case passes (``PASS power_case: heavier is workload for gpm_part and march for gpm_top, 62.04 mW in all``). Flat timing fails on setup alone::

    flat_timing: func slow setup -10.3 ps (TNS -26.7), hold 9.6 ps (TNS 0.0), 153 s
    flat_timing: func fast setup 230.6 ps (TNS 0.0), hold 8.1 ps (TNS 0.0), 157 s
    flat_timing: shift fast setup 758.5 ps (TNS 0.0), hold 0.8 ps (TNS 0.0), 160 s
    FAIL flat_timing gpm_top: negative slack in 4 cases, func slow setup -10.3 ps, bist slow setup -10.3 ps, capture slow setup -10.3 ps, tap slow setup -10.3 ps

Its worst path runs from ``u_spine.bc_data[312]_reg`` into ``u_part3/segment_data[312]_reg``, the partition's input register behind the pin, which the top's own sign-off reads through the view at the pin (-2.4 ps on bit 459 of ``u_part1``). The spine's broadcast into the partitions is the remaining setup miss at both levels of analysis; hold passes at every corner and mode, shift included.
