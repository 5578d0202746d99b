Top clock tree and routing
==========================

The top was taken through its clock tree and into detailed routing with ``make route LEVEL=gpm_top PART_VIEWS_FROM=abstract THREADS=4`` (runs place-top-6 to route-top-2, from a working tree on commit 53eef19 with the stage scripts that landed in 87b0158). Slack is from the flow constraints with propagated clocks unless a mode is named.

Overflow over the upper partitions
----------------------------------

The overflow estimate after placement came from 42 north nets, such as ``tck``, ``ring_out_data[30]`` and ``scan_out[6]`` to ``scan_out[26]``. Each ran straight down through an upper partition over 188 gcells of zero capacity, on M3, M5 or M7, and the other north nets detoured to the channel between the partitions. The global router took M7 over every partition as closed. It closes a layer over a macro when the layers on both sides are closed, and with M7 as its top layer the side above counts as closed, while the partition's LEF obstructs M1 to M6. Deleting the top's M7 straps changed nothing, and routing to M8 doubled the M7 resources and cleared the overflow.

The top's settings now name M8 as ``global_route_ceiling_layer``. The placement and route stages give the global router M2 to M8 with an adjustment of 1.0 on M8, so that M8 carries no net, and set the layers back to M2 to M7 before ``detailed_route``. The partition does not set the variable.

.. list-table::
   :header-rows: 1

   * - run
     - router top layer
     - M3
     - M4
     - M5
     - M6
     - M7
     - total
   * - place-top-6
     - M7
     - 3,384
     - 0
     - 3,196
     - 1
     - 1,316
     - 7,897
   * - place-top-7
     - M8 (closed)
     - 0
     - 31
     - 0
     - 8
     - 0
     - 39
   * - route-top-2, after the tree and hold repair
     - M8 (closed)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

Clock tree
----------

The tree builder balances each partition clock pin by the ``max_clock_tree_path`` of the partition's Liberty. Views of the placed partition give 3,003 ps there, the delay of its unbuffered clock net, so these runs used views written from the partition after its own tree stage (run cts-part-2: 380.8 ps at SS, 258.8 ps at FF, 302.3 ps at TT). The tree stage now stops on a view whose latency exceeds the clk period. Its report lists each partition's clock pin arrival, that latency and their sum against the top registers' mean arrival.

In cts-top-1 the four partition clock pins shared one leaf buffer across 238 um, at 651 ps of slew, and the partitions' registers stood 122 ps after the top's mean at FF. With a macro cluster diameter of 50 um (``cts_macro_cluster_diameter``) in cts-top-2, ``u_part1`` and ``u_part3`` share a leaf 40 um long, and ``u_part0`` and ``u_part2`` hang on delay buffers of the tree's own:

.. code-block:: text

   partition_clock_pin    arrival_ps   latency_ps registers_ps    offset_ps   (SS)
   u_part0/clk                 535.4        380.8        916.2         26.3
   u_part1/clk                 479.3        380.8        860.1        -29.7

.. list-table::
   :header-rows: 1

   * - corner
     - clk mean arrival (ps)
     - partitions from the mean (ps)
     - worst clock pin slew (ps)
     - setup WNS / TNS (ps)
     - hold WNS (ps)
   * - SS
     - 889.9
     - -29.7 to +26.3
     - 99.6
     - -663.6 / -23,878.5
     - +10.6
   * - FF
     - 555.9
     - +18.7 to +46.4
     - 92.9
     - -247.9 / -4,006.5
     - +5.3
   * - TT
     - 676.0
     - +6.2 to +38.6
     - 94.7
     - -385.8 / -7,084.3
     - +11.2

Register-to-register paths meet. Every setup miss starts or ends at a port, and the port budgets now count from a mean clk arrival near 890 ps at SS. The worst are ``scan_in[36]`` into a ring_clk scan input under the 943 ps crossing bound, whose input delay is counted from a clk reference pin (-3,353 ps in the shift mode), the partitions' falling-edge ``scan_out`` paths to the north pins (-432 ps), ``rst_n`` (-411 ps) and ``mc_first`` into the clock gate ``u_sequencer.u_job_gate.u_icg``, which the tree builder clocks 250 ps ahead of the registers (-159 ps). At TT, 3 clk and 14 tck clock pins exceed the sign-off slew limit of 60 ps.

The constraints have changed since these runs: the reset bounds keep the clock latency on both sides, the test-mode resets take 10% of the period, and outside shift the chain ends and the scan paths between clk and ring_clk are not timed (commits 7e06543 and b389bd6). The path from ``mc_first`` into the job clock gate stays open.

Routing
-------

Global routing had no overflow. On its parasitics hold fell to -69.5 ps, and 715 buffers took it to -10.5 ps (RSZ-0064). Detailed routing left 8,704 violations after iteration 0 (24 minutes, 17.8 GB). Iteration 1 was at 1,283 after 90% of its work when the machine ran out of memory and the run was killed, so no routed database exists and convergence is not known. The violations lie mostly on M2 and M3 (end-of-line keep-out, shorts, spacing), and 250 um of wire and about 160 violations sit on M8 although the router was set to M2 to M7.

Not run: routed timing, extraction, the final and GDS stages, sign-off, and the views of a routed partition.

Run flow-top-1
--------------

The top was then routed to GDS once more, as a trial (``make gds LEVEL=gpm_top`` at 6 threads from a working tree on commit 7e06543 with the stage scripts as they stood at the time, which landed in 87b0158). It was built on the views and GDS of the partition's routing trial (route-part-3 with the first post-route repair), not on those of run flow-part-1, and with 6 threads the out-of-memory stop of route-top-2 did not recur. Global routing had no overflow, and detailed routing converged in 4 iterations (8,108, 935, 1, 0 violations). The post-route repair swapped 209 cells to SLVT.

.. list-table:: Final timing of flow-top-1 (ps)
   :header-rows: 1

   * - mode
     - SS setup WNS / TNS
     - SS hold WNS / TNS
     - FF setup
     - FF hold WNS / TNS
   * - func, bist, capture, tap
     - -51.0 / -70.3
     - -105.7 / -894.6
     - +204.2
     - -100.4 / -1,536.5
   * - shift
     - +544.5
     - -94.7 / -762.4
     - +715.2
     - -88.5 / -1,133.3

The hold misses are on port paths into the writer, for example ``mc_tag[0]`` to ``u_writer.pending_tag[0]_reg``: the input's minimum delay of 0 counts from the mean clk arrival, and the writer's registers are clocked later than that mean. Hold repair on the global routes stopped short of them, and the post-route repair can only swap flavors.

Sign-off run so-top-1 judged this layout with the constraints of commit b389bd6. Passed: design, size, structure, equivalence, bench, coverage, placement, power, RTL comparison, grid, macros, corners, IR drop and parasitics. Failed or open: slack (hold above, 12 to 47 endpoints), electrical (85 pins over 320 ps at SS, worst 585 ps at the ``scan_out`` output buffers), LVS (3 M2 wires of the database missing from the GDS, the dropped router patches that the partition's post-route repair has since avoided), crossings (``scan_in`` outside shift, now listed), and gatesim (the partition's edge-unit assertion fires at cycle 0 from a random start). The run ended ``SIGNOFF FAIL gpm_top (not signed off): 18 passed``. The later checks added: DRC and routing found corner-spacing violations that the detailed router had not reported (M2.S.6 217 and M3.S.6 1,521 in the GDS; 223, 1,771 and 567 on M2 to M4 in the database), clocks failed port skew (77.4 ps at SS against 47.2 ps, 45 of 306 port registers, first ``u_writer.cu_tag[0]_reg``) and clock-pin slew (90.3 ps at TT on 27 pins), and constrained found the scan paths between ``clk`` and ``ring_clk`` without a bound outside shift (for example into ``u_ring.cfg_pairs[97]_reg/SI``), which the constraints of b389bd6 make false paths where the check wants a bound.
