Top placement
=============

The top was placed on partition views written from the placed partition (runs place-top-1 to place-top-3, working tree before commit bb8194c and later). The partition views have ideal clocks and the partitions' chain outputs were held at their tied value, because the chains were not stitched yet.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - overflow
   * - place-top-1
     - store region 60 um wide
     - -249.6
     - -249.6 (capture -597)
     - 56,823
   * - place-top-2
     - store region 100 um wide, logic columns of 19.44 um between regfile pairs
     - -93.2
     - -314
     - 8,007
   * - place-top-3
     - north pins on M7
     - -95.4
     - -95.4
     - 8,178

The die is 553.1 x 258.1 um (2.14:1), with the partitions in two rows, the lower row mirrored, a spine 39.96 um high and 4.32 um between the partitions of a row.

In place-top-1 the worst path ran from ``mc_size[3]`` through the writer to ``mc_ready``, port to port in 10 levels. That path cannot fit between the 380 ps input and output budgets, so ``mc_ready`` was moved onto a register (commit d57c356). The bist mode's next worst path, -33.6 ps from ``u_bist.bist_active_reg`` to the regfiles' write masks, is the BIST select's fanout to 16 banks.

The store region at 60 um was too narrow for the pair reader's 1,024 read bits: widening it to 100 um cut the overflow from 56,823 to 8,007. The rest lies over the upper partitions at x = 220 to 260 and 380 to 440 um, y = 160 to 240 um, on M3, M5 and M6 (3,008, 3,008 and 1,408), where only M7 is free above the partitions. Moving the north pins to M7 did not change it. The cause is not found yet, and it must be found before the top is routed.

Run place-top-4 (commit dd9c620, partition views from place-part-5) is the first with ``mc_ready`` on a register. The per-mode reports were read with the partitions' unstitched chain ends held at their tied value, as the flow constraints do, because the mode constraints do not hold them yet; without that line the report stage stops on 32 unconstrained endpoints. Every mode now meets the target with room:

.. code-block:: text

   place func: worst slack max 71.2, tns max 0.0
   place bist: worst slack max 71.2, tns max 0.0
   place capture: worst slack max 63.8, tns max 0.0
     slack_ps  depth  startpoint                        endpoint
         71.2     13  u_merge.winner_pair[1]_reg/QN     u_merge.running_p1[0]_reg/D
         63.8      9  rst_n                             u_merge.winner_valid_reg/D   (capture)

The overflow estimate is still 7,457, on M3, M5 and M6 over the upper partitions, and stays open.

Run place-top-5 repeated both placements with ``make place LEVEL=gpm_top`` in a clean checkout of commit 301316b, 4 threads, with the committed constraints alone. It rebuilt the partition through its views and gave the same figures to the tenth of a picosecond: gpm_part -7.1 ps (TNS -11.8) and gpm_top +71.2 ps in func and bist and +63.8 ps in capture, with the same overflow estimate of 7,457.
