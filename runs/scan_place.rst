Placement with scan
===================

Run place-scan-1 placed both levels with the scan chains stitched, from the working tree that became the commit named in the runs table (``make place LEVEL=gpm_top PART_VIEWS_FROM=abstract`` at 4 threads, then ``make scan-sim`` at both levels). The floorplan stage swaps every DFFHQN flip-flop for its SDFH twin before the core is sized, and the placement stage stitches the chains by location after global placement and then repairs and legalizes the stitched netlist. A second run of the partition at the same thread count repeated the placement exactly (its abstract came out unchanged).

Changes from the scan trial
---------------------------

The trial's misses had three causes, each fixed here.

- The partition chains leave through lockup latches that open on the falling edge of ``clk``. The partition's ``scan_out`` budget is now timed from that edge, and the top's chain on ``ring_clk`` has crossing bounds like the other crossings.
- The flow's don't-use list barred the SDFH cells, so repair could not size scan flip-flops. They are free now.
- The merge looked up the winning pair's two predictions from the pair list in the same cycle as the cost compare, so ``winner_pair`` fanned out to a 20-way multiplexer and then through ``replace`` to every running register. The lookup now happens one edge later, from ``running_pair`` at the output register, where the pair list still holds the CU's pairs. Latency and results are unchanged, and the testbench passes all 11 runs.

The flow constraints also stop repairing setup from ``test_mode`` and ``scan_en``, which every mode file holds by case analysis. Before, about 2,000 paths from ``test_mode`` into the macro input multiplexers were repaired against a half-period input delay that no mode has.

The macros now stand where their M4 signal pins fall on the M4 tracks (the floorplan derives the offset from the macro's pins), which moved the partition's macro rows down by 1.8 um.

Results
-------

.. list-table:: Placed WNS / TNS at SS (ps)
   :header-rows: 1

   * - level
     - func
     - bist
     - capture
     - overflow (estimate)
   * - gpm_part
     - -3.8 / -7.3
     - -3.8 / -7.3
     - -3.8 / -7.3
     - 0
   * - gpm_top
     - +1.7 / 0
     - +1.7 / 0
     - -40.1 / -1908.3
     - 7,897

The partition's worst paths are the load unit's prefix adder (``segment_data[170]_reg`` to ``u_load.stage_three_sum[9]_reg``, 23 levels) and the edge unit's band compare, as before scan. At the top, the worst func path is the top's own chain end (``u_rst_sync.u_sync.q_reg`` to ``scan_out[38]``, +1.7 ps against the tester's 30% budget). Capture is bound by ``rst_n``, which bypasses the reset synchronizer in test mode and crosses the die to the merge in the east: one net of the reset tree takes 191 ps. This path needs a better reset tree after clock-tree synthesis.

.. list-table:: Chains
   :header-rows: 1

   * - level
     - chains
     - lengths (flip-flops)
     - lockup latches
     - shift simulation
   * - gpm_part
     - 9
     - 829 to 830
     - 9, one before each ``scan_out``
     - 9 chains, 2,705 bits
   * - gpm_top
     - 36 through the partitions and 3 of its own
     - 829 to 858, 3.4% under the longest
     - 36 in the partitions and 1 where chain 36 leaves ``ring_clk``
     - 39 chains, 12,730 bits

Both levels pass the floorplan check with chains (``check_floorplan.py --chains``). The partition has 43,056 cells (6,379 um2 of cells, 53.1% of the free area) on a die of 233.3 x 108.0 um. The top has 22,866 cells on 573.0 x 258.2 um.

Not run: shift-mode timing, hold on the shift paths and routing. The top's global-route overflow estimate over the upper partitions is still open.

Run place-scan-2 placed the top again at commit 06d2fe6, with the configuration side's ring-reset synchronizer (review finding R20) and with the top's ``scan_out`` timed only in shift, where the tester strobes it. WNS at SS is +41.5 ps in func and bist and +30.9 ps in capture, where ``rst_n`` to the merge is still the worst path. The overflow estimate is 9,790, again over the upper partitions.
