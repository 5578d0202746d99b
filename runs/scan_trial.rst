Scan insertion trial
====================

A first scan insertion was run on both levels (runs scan-part-1 and scan-top-1, from a copy of commit 37a7869 with the partition at 9 chains and the top at 3 chains of its own). It swaps every DFFHQN flip-flop for its SDFH twin before the floorplan sizes the partition, stitches the chains in 5.4 um serpentine strips after global placement, puts a DLLx1 lockup latch before each partition ``scan_out`` and one where the top's chain 36 changes from ``ring_clk`` to ``clk``, and keeps the TAP out. Neither the scripts nor the chain counts have landed yet, because placed timing with them misses the target.

.. list-table:: Chains
   :header-rows: 1

   * - level
     - chains
     - lengths (flip-flops)
     - lockup latches
   * - gpm_part
     - 9
     - 829 (six), 828 (three)
     - 9, one before each ``scan_out``
   * - gpm_top
     - 36 from the partitions and 3 of its own
     - 828 to 860, 3.7% under the longest
     - 36 in the partitions and 1 on ``ring_clk``

With 8 partition chains, the top's own chains would be 860 flip-flops against 933 in the partitions, outside the 5% balance, so the trial moved to 9 and 3 chains (39 scan ports instead of 36).

.. list-table:: Placed WNS / TNS at SS (ps)
   :header-rows: 1

   * - level, mode
     - without scan
     - scan, constraints as committed
     - scan, with lockup timing in the constraints
   * - gpm_part func, bist
     - -50.1 / -466.0
     - -262.1 / -2355.8
     - -30.0 / -430.5
   * - gpm_part capture
     - -50.1 / -466.0
     - -30.0 / -430.5
     - -30.0 / -430.5
   * - gpm_top func, bist
     - +21.7 / 0
     - -671.5 / -2312.8
     - -61.9 / -294.8
   * - gpm_top capture
     - +21.7 / 0
     - -88.6 / -1357.2
     - -54.3 / -524.6 with SDFH cells free for resizing

The large misses are scan paths that the committed constraints do not yet describe: the lockup latches open on the falling edge of ``clk``, so ``scan_out`` must be timed from that edge, and the top's ``ring_clk`` chain needs crossing bounds like the other crossings. The remaining top miss lies on the merge's ``winner_pair`` to ``running_*`` nets (fanouts of 51 and 29), made worse by a die 20 um wider and by the flow's don't-use list, which kept the scan flip-flops from being resized. Scan added 9.6% to the partition's synthesized cell area (5,688 to 6,232 um2) and 8.5% to the top's placed area.

A shift simulation (Verilator, 100 MHz, zero-delay two-state cell models from Liberty and an own ICG model) passed on all 9 partition chains (2,703 bits) and all 39 top chains through the four partition netlists (12,830 bits). The chain checks were seen to fail on a broken chain, chains 11.3% apart, exchanged tails, a missing end lockup, a resized lockup and a chain ending on a synchronizer's first stage.

Not run: shift-mode timing (OpenSTA passes no clock through an ICG whose SE is held at 1), hold on the shift paths, and routing.
