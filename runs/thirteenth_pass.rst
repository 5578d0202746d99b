Thirteenth pass: the closing make signoff from a clean checkout
===============================================================

Run sig-11
----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone of commit fc0e067 into an empty build folder, with an empty HOME, on a new machine whose build folders were empty. It started at 14:29 and ended at 21:05 with status 0 (6 h 36 min), and it was the only heavy job for most of that time. Three CI runs of about 20 minutes at four threads ran beside it (from 14:30, 18:05 and 20:21), and the hand-off of both levels and ``make figures`` ran beside the top's sign-off and checks (19:45 to 20:20). Commit fc0e067 holds the flow, constraints and sign-off configuration of run sig-10 (commit 6ef0f28) unchanged, with the checks beside the sign-off command (0f54e77).

.. list-table:: Stage times of sig-11, seconds
   :header-rows: 1

   * - level
     - synthesis
     - placement
     - tree
     - route
     - post-route repair
     - final
   * - gpm_part
     - 56
     - 294
     - 381
     - 2,843
     - 3,609
     - 610
   * - gpm_top
     - 32
     - 582
     - 230
     - 3,843
     - 4,657
     - 712

The partition's sign-off and checks ran beside the top's build, and took 21 minutes. The top's sign-off took 36 minutes. Its checks beside it took until 21:05, the last being the power case, whose netlist bench took 43 minutes to build and whose search run 29 minutes to simulate.

Partition
---------

::

    PASS  slack        72 of 72 items passed, 491 s
    PASS  clocks       20 of 20 items passed, 1260 s
    port_skew/func/SS/clk 0.039554 ns (at most 0.04715), u_ram0.data_q[151]_reg/CLK at 0.4443, mean 0.4047; 0 of 580 port registers over
    ir drop/VDD 0.276 % (at most 0.4), 1.93 mV at clkbuf_1_1_0_clk_regs (153.468, 57.51)
    SIGNOFF PASS gpm_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS netlist_share gpm_part: SLVT 7.2 %, utilization 67.1 %
    PASS chains gpm_part: 9 chains balanced, locked and as described
    PASS scan_sim gpm_part: 9 chains, 2705 bits checked

The lock check had nothing to compare, because the clone had no lock folder beside it when the partition was judged. The lock folder was linked beside the clone before the top was judged, and ``signoff run signoff/gpm_part.toml --only lock`` then passed (2 of 2) in the clone. The 14 partition figures that ``--record`` wrote to runs/signoff.csv are equal to those already committed, from the partition of run sig-9.

Top
---

The top's route stage gave the same figures as sig-10's, line for line::

    route: round 1, 79 slew and 0 capacitance misses on the global routes
    route: round 2, 0 slew and 0 capacitance misses on the global routes
    route: 0 router violations

The post-route session ended at +1.5 ps of setup and +1.7 ps of hold with port skew 38.0 ps, and the final stage read setup +5.4 ps at SS and hold +10.7 ps at FF in func, bist, capture and tap, and +2.1 ps at FF in shift.

Sign-off of the top::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   31 of 31 items passed, 1551 s
    PASS  slack        120 of 120 items passed, 1551 s
    PASS  clocks       55 of 55 items passed, 2152 s
    slew/func/SS 0 pins over; worst place10331/A 0.3044 ns (at most 0.32)
    setup/func/SS 0.005385 ns (at least 0), u_reader.s2_p1[0]_reg/QN to u_spine.bc_data[359]_reg/D
    hold/func/FF 0.01073 ns (at least 0), mc_size[0] to u_writer.cu_size[3]_reg/D
    port_skew/func/SS/clk 0.038011 ns (at most 0.04715), u_writer.cu_size[2]_reg/CLK at 0.8597, mean 0.8217; 0 of 306 port registers over
    ir drop/VDD 1.8187 % (at most 2), 12.7 mV at u_store.u_bank6.u_macro (33.06, 144.624)
    power total 334.5 mW on the run test=bist, mode bist, corner TT
    SIGNOFF PASS gpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The 15 top figures that ``--record`` wrote to runs/signoff.csv are equal to those committed from run sig-10, as are the slack, skew, slew, IR and power lines above, and the final layout picture is byte-identical to sig-10's.

The top's checks, beside the sign-off command (runs/excerpts/checks_gpm_top_sig11.txt)::

    PASS netlist_share gpm_top: SLVT 15.0 %, utilization 10.2 %
    PASS chains gpm_top: 39 chains balanced, locked and as described
    PASS scan_sim gpm_top: 39 chains, 12728 bits checked
    PASS four_state netlist: 124836 checks, no control output unknown after reset
    PASS latency netlist: store read to line write at most 6 edges (limit 6), result at most 4 edges (limit 5)
    PASS netlist_bist gpm_top: 5 of 5 runs passed, cycles from start to done: clean 6012, ram_stuck 6012, regfile_stuck 6012, mask_low 6012, mask_high 6012 (limit 20000)
    PASS flat_timing gpm_top: 5 modes at slow and fast, worst setup 5.4 ps, worst hold 2.1 ps
    PASS netlist_capture gpm_top: 39 chains of 829 to 858 flops, 32434 flops loaded, 6919 changed by the capture, 32434 of 32434 unloaded bits as the reference
    PASS power_case: heavier is workload for gpm_part and march for gpm_top, 62.04 mW in all

Each BIST run on the netlists starts the test a second time after a pause of ``tck``, and shows the same status at the first poll after it.

Hand-off
--------

``make handoff LEVEL=gpm_part THREADS=8`` and ``make handoff LEVEL=gpm_top THREADS=8`` ran in the same clone on sig-11's build, beside the top's sign-off. Every stage was up to date, and both passed::

    PASS handoff gpm_part: 14 views in build/handoff/gpm_part, each read back, in 75 s
    handoff gpm_top: gds read back, gpm_top.gds read, 206 cells, top cells gpm_top; instances of gpm_part: u_part0 u_part1 u_part2 u_part3; 172 cells of the partition tree compared with 6_final.gds, 0 differ
    PASS handoff gpm_top: 15 views in build/handoff/gpm_top, each read back, in 55 s

Every manifest row names commit fc0e067 and a clean checkout.

The integration notes' figures come from this build, through ``make figures LEVEL=gpm_top`` (commit ec74c69 and later) run on it: the outline, pins, partition copies, bumps and the quoted sign-off items of each level, and the ``scan_en`` tree on the flat SPEF that flat timing wrote.

The ``scan_en`` tree came out slower than in run sig-5, the last layout it was measured on::

    settle: late derate 1.05, worst SE arrival 3780.7 ps at u_part1/u_accum.bank[1186]_reg/SE (slew 193.8 ps)
    settle: late derate 1.05, top 2609 SE pins, worst 1772.7 ps at u_store.u_bank4.u_read_gate.u_icg/SE
    window: SS lead before the next edge 3200.8 ps, at u_part1/u_accum.bank[306]_reg/SE
    window: SS delay after the last edge 697.9 ps, at u_rst_sync.u_sync.stage1_reg/SE

::

    run      worst SE arrival, derated   lead before the next edge at SS   delay after the last edge at SS
    sig-5    2,654.0 ps                  2,002.5 ps                        658.8 ps
    sig-11   3,780.7 ps                  3,200.8 ps                        697.9 ps

The test procedure's 3 ns between a ``scan_en`` change and the next clock edge no longer covered the lead, so the integration notes now ask for 4 ns. The shift period of 10 ns still leaves the tester 5 ns for the change. The cause of the slower tree inside the partitions was not looked for, since no check bounds it.

What was not run
----------------

``signoff run --release`` was not run. The configurations hold no item that applies only at a release, and signoff/pending is empty.
