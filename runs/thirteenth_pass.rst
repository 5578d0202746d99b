Thirteenth pass: the closing make signoff from a clean checkout
===============================================================

Run sig-11
----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone of commit fc0e067 into an empty build folder, with an empty HOME, on a machine with nothing else built. It started at 14:29 and was the only heavy job, apart from two CI runs of 20 minutes at four threads. Commit fc0e067 holds the flow, constraints and sign-off configuration of run sig-10 (commit 6ef0f28) unchanged, with the checks beside the sign-off command (0f54e77).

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
     - FINAL_TOP

The partition's sign-off and checks ran beside the top's build, and took 21 minutes.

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

TOP_SIGNOFF

Hand-off
--------

HANDOFF

What was not run
----------------

``signoff run --release`` was not run. The configurations hold no item that applies only at a release, and signoff/pending is empty.
