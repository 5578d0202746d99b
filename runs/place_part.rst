Partition placement
===================

The partition was placed four times on the synthesized netlists (runs place-part-1 to place-part-4, working tree before commit 29739e1 and later, on the netlists of the RTL as it stood). Slack is at SS with 5% OCV, 28 ps uncertainty and ideal clocks, and was the same in func, bist and capture.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - overflow
   * - place-part-1
     - first netlist, core 118.8 um high, no repair_timing
     - -39.2
     - -490
     - 0
   * - place-part-2
     - second netlist, core 105.84 um high
     - -47.5
     - -353
     - 0
   * - place-part-3
     - repair_timing at placement
     - -17.6
     - -24.5
     - 0
   * - place-part-4
     - netlist with part_id registered
     - -50.1
     - -466
     - 0

The floorplan is 223.3 x 108.0 um. The eight macros stand in four columns of two, flush north, with the line macros around the first logic column and the prefix macros around the second, each column about 44 um wide, and every port on the south edge. The synthesized cells fill 51.9% of the free area, and 55.0% after placement.

The worst paths of place-part-4 all start at the partition's input register and end in the load path's first stage:

.. code-block:: text

     slack_ps  depth  startpoint                    endpoint
        -50.1     21  segment_data[92]_reg/QN        u_load.stage_local0[142]_reg/D
        -47.5     23  segment_data[172]_reg/QN       u_load.stage_local0[45]_reg/D
        -32.5     17  u_visit.boundary[4]_reg/QN     u_window.window_sample[317]_reg/D

One long net costs about 200 ps on the worst path (a NOR2x1 driving 21 fF, 141 ps), and ``u_visit.boundary`` fans out to about 110 loads in the window select and edge unit. repair_timing reaches -37.6 ps by its own estimate and cannot go further, so the load path's first stage is being rebalanced in the RTL, with the fanout of the boundary register split per unit. The target of the milestone is -47 ps, which place-part-2 met by 0.5 ps on an older netlist and place-part-4 misses by 3.1 ps.

Run place-part-5 is the first from a clean checkout (commit dd9c620, ``make place LEVEL=gpm_part``, 4 threads). The edge unit now keeps its own copy of the sample edge, and both rotators turn by the edge directly. It meets the target in every mode:

.. code-block:: text

   func: worst slack max -7.1 tns max -11.8
   bist: worst slack max -7.1 tns max -11.8
   capture: worst slack max -7.1 tns max -11.8
     slack_ps  depth  startpoint                       endpoint
         -7.1     24  u_edge.band_boundary[3]_reg/QN    u_edge.outside[44]_reg/D
         -3.3     22  segment_data[20]_reg/QN           u_load.stage_three_sum[6]_reg/D

.. list-table::
   :header-rows: 1

   * - 
     - place-part-4
     - place-part-5
   * - WNS (ps)
     - -50.1
     - -7.1
   * - TNS (ps)
     - -466
     - -11.8
   * - cells
     - 43,448
     - 43,183
   * - cell area (um2)
     - 5,974
     - 5,912

The flip-flops of this run are the scan-ready DFFHQN cells of synthesis. A trial of the scan flow on the same RTL (SDFH flip-flops, chains stitched after global placement) gave -8.4 ps from register to register, so the scan flip-flops cost little here.

Not checked at placement: hold, clock-tree timing, and whether the hold buffers that the macros' 50 ps hold needs (about five an input) fit in the logic columns.

Floorplan checks
----------------

``flow/check_floorplan.py`` holds the placed design and the flow settings to the floorplan targets. It was seen to fail on each of these bad inputs: a rotated macro, a pin moved to the north edge, a cell in a macro halo, a signal pin on M7, an extra row in a halo, a wrong utilization or layer setting, a top partition in the wrong orientation for its row, and a 12.3 um channel. The flow stages were seen to fail on a core too small for the macros (macro outside the core), an SDC object that matches nothing (STA-0366 and STA-0471), missing output delays (51 unconstrained endpoints) and a macro's VSS pin left open. A broken M5 to M6 connection was not caught by ``check_power_grid -floorplanning``, so that check has not been seen to fail on a broken grid.
