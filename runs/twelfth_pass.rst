Twelfth pass: slew repair after the route stage's hold repair
=============================================================

Cause
-----

Run sig-9's top missed sign-off's electrical check on 11 nets driven by placement buffers, up to 480.6 ps of slew at SS against 320 (``_27933_/A`` on ``net9126``). Their drivers were not weak. With every driver at ``BUFx24`` the worst pin still read 443.1 ps, and ``net9126`` carries 57.4 fF of wire over 320 um of route, so the edge is set by the wire's resistance and needs repeaters.

The same nets read far lower at every stage before the detailed routes. A probe of sig-9's route stage, with the slew violators counted between its steps on the global routes (slow and fast corners), gave::

    step                                   violators   net9126    net9384    net12108   net9456
    global route                           261         149.5 ps   106.5 ps   177.0 ps   174.3 ps
    after the slew repair                  0           149.5      106.5      177.0      174.3
    after the hold repair (931 buffers)    0           111.0      106.5      177.0      174.3
    after legalization                     0           111.0      106.5      177.0      174.3
    after the incremental global route     79          462.3      487.9      374.2      290.5

The hold buffers change these nets, and the incremental route that follows them gives the nets new routes, which no repair saw. The detailed routes kept them (sig-9's final layout: 480.6, 452.8, 432.3 and 331.7 ps). Sig-8 had the same placement and tree but other partition views, so its hold repair and incremental routes differed, and the same nets stayed under the limit (301.7 ps at most).

Fix
---

The route stage now counts the slew and capacitance misses on the global routes after the incremental route, and while there are any it repairs slew again, legalizes and routes the changed nets again, for up to ``route_slew_rounds`` rounds (commit 6ef0f28). Only the top sets it (2), so the partition's stage runs as before. In the same commit the post-route session sets the partition pin guard from its own setting (``eco_partition_setup_guard``), and the top's clock constraints state the setup uncertainty once.

Run sig-10
----------

The top was rebuilt from its floorplan on sig-9's partition views (``make gds chains LEVEL=gpm_top THREADS=8``, commit 6ef0f28, 8 threads). Floorplan, placement and tree came out byte-identical to sig-9's. The route stage::

    route: round 1, 79 slew and 0 capacitance misses on the global routes
    [INFO RSZ-0034] Found 66 slew violations.
    [INFO RSZ-0038] Inserted 128 buffers in 71 nets.
    max displacement            9.6 u
    route: global route overflow 0
    route: round 2, 0 slew and 0 capacitance misses on the global routes
    worst slack max -125.6
    worst slack min -17.4
    route: 0 router violations

The post-route repair left -4.3 ps and +20.0 ps before its reroute, the reroute 0 violations with no wire above M7, and the post-route session, with the 10 ps guard on the partition clock pins, +1.5 ps of setup and +1.7 ps of hold after two port-skew swaps and three setup swaps of clock buffers. The final stage read setup +5.4 ps at SS and hold +10.7 ps at FF in func, bist, capture and tap.

Sign-off (``signoff run -j 8 signoff/gpm_top.toml --record``, after the electrical pending row was removed)::

    PASS  electrical   31 of 31 items passed, 1784 s
    slew/func/SS 0 pins over; worst place10331/A 0.3044 ns (at most 0.32)
    PASS  slack        120 of 120 items passed, 1786 s
    setup/func/SS 0.005385 ns (at least 0), u_reader.s2_p1[0]_reg/QN to u_spine.bc_data[359]_reg/D
    hold/func/FF 0.01073 ns (at least 0), mc_size[0] to u_writer.cu_size[3]_reg/D
    port_skew/func/SS/clk 0.038011 ns (at most 0.04715), u_writer.cu_size[2]_reg/CLK at 0.8597, mean 0.8217; 0 of 306 port registers over
    SIGNOFF PASS gpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

::

    run      max slew SS            setup SS   hold FF   port skew SS   flat setup   flat hold   sign-off
    sig-9    480.6 ps (102 pins)    +5.1       +12.1     37.3 ps        +5.1         +1.5        SIGNOFF OPEN, 28 passed
    sig-10   304.4 ps (0 pins)      +5.4       +10.7     38.0 ps        +5.4         +2.1        SIGNOFF PASS, 29 passed

The top checks (``make -k -j3 checks LEVEL=gpm_top THREADS=2``) on sig-10: SLVT 15.0%, chains, scan shift of 12,728 bits, four-state reset on RTL and netlist, both latencies, BIST on the final netlists in 5 of 5 runs at 6,012 cycles, flat timing with worst setup +5.4 ps and worst hold +2.1 ps, one scan capture through 39 chains with 32,434 of 32,434 bits, and the power case::

    PASS flat_timing gpm_top: 5 modes at slow and fast, worst setup 5.4 ps, worst hold 2.1 ps
    PASS power_case: heavier is workload for gpm_part and march for gpm_top, 62.04 mW in all

``make handoff THREADS=8`` then passed at both levels (14 partition and 15 top views, each read back, 0 of 172 partition cells differing in the merged GDS). It ran on the partition build of the clean checkout below, which took the place of the kept one, because the kept build's route and repair records predate commit 6ef0f28; the two builds' views, netlists and chain descriptions are byte-identical.

What is thin: the worst slew pin, ``place10331/A``, is 15.6 ps under the limit at SS, and the route stage reads the global routes, whose slews run some 15% under the extracted wires. The post-route reroute can still give a net a worse route, and no repair follows it.

Clean checkout
--------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 0f54e77 into an empty build folder, with an empty HOME. Commit 0f54e77 differs from 6ef0f28 in the Makefile's ``signoff-level`` alone, which now runs the project's checks beside the sign-off command. It shared the machine with sig-10's top, on seven cores until 09:15 and on all fifteen after.

The partition's synthesis, floorplan, power grid, placement and tree were byte-identical to the kept build's, its routed and repaired layouts identical in DEF, and its views, netlist, DEF and chain description byte-identical. Its SPEF differs in the date line alone, and its GDS compares equal in KLayout. Its sign-off gave SIGNOFF PASS with 27 checks passed (``lock`` was not applicable, since the clone has no lock folder beside it), and its checks passed (SLVT 7.2%, utilization 67.1%, chains, scan shift of 2,705 bits). The top's synthesis, placement, tree and routed layout were again byte-identical to sig-10's. The run was stopped at the session's end in the top's post-route repair, so its top was not judged.
