Runs
====

Every run that decided something, in order. Slack is at the SS corner with 5% OCV, 28 ps setup uncertainty and ideal clocks, in the func mode unless a mode is named (bist and capture gave the same figures unless shown). Overflow is the global router's estimate after placement. Hold, routing violations and DRC are not measured before the clock tree and routing, so they stand as not run. Runs marked "working tree" were made from files that were committed later in the commit named.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-1
     - gpm_part
     - synthesis
     - +147 (no wires)
     - 
     - not run
     - 
     - 
     - 5,352
     - `synthesis`_
   * - synth-1
     - gpm_top
     - synthesis
     - -65 (no wires)
     - 
     - not run
     - 
     - 
     - 3,136
     - `synthesis`_
   * - place-part-1
     - gpm_part
     - placement
     - -39.2
     - -490
     - not run
     - 0
     - not run
     - 5,711
     - `partition placement`_
   * - place-part-2
     - gpm_part
     - placement
     - -47.5
     - -353
     - not run
     - 0
     - not run
     - 5,985
     - `partition placement`_
   * - place-part-3
     - gpm_part
     - placement, with repair_timing
     - -17.6
     - -24.5
     - not run
     - 0
     - not run
     - 
     - `partition placement`_
   * - place-part-4
     - gpm_part
     - placement, with repair_timing
     - -50.1
     - -466
     - not run
     - 0
     - not run
     - 
     - `partition placement`_
   * - place-top-1
     - gpm_top
     - placement
     - -249.6 (capture TNS -597)
     - -249.6
     - not run
     - 56,823
     - not run
     - 2,736
     - `top placement`_
   * - place-top-2
     - gpm_top
     - placement, store 100 um wide
     - -93.2
     - -314
     - not run
     - 8,007
     - not run
     - 
     - `top placement`_
   * - place-top-3
     - gpm_top
     - placement, north pins on M7
     - -95.4
     - -95.4
     - not run
     - 8,178
     - not run
     - 
     - `top placement`_
   * - synth-2
     - both
     - synthesis after the mc_ready fix
     - top +178.7, part +146.0 (no wires)
     - 
     - not run
     - 
     - 
     - 
     - `synthesis`_
   * - ci-1
     - both
     - make ci at 5970794
     - 
     - 
     - 
     - 
     - 
     - part 5,688, top 2,582
     - `function checks`_
   * - place-part-5
     - gpm_part
     - placement at dd9c620
     - -7.1
     - -11.8
     - not run
     - 0
     - not run
     - 5,912
     - `partition placement`_
   * - place-top-4
     - gpm_top
     - placement at dd9c620
     - +71.2 (capture +63.8)
     - 0
     - not run
     - 7,457
     - not run
     - 2,740
     - `top placement`_
   * - scan-part-1
     - gpm_part
     - placement with scan, copy of 37a7869
     - -262.1 (capture -30.0)
     - -2355.8
     - not run
     - 
     - not run
     - 
     - `scan trial`_
   * - scan-top-1
     - gpm_top
     - placement with scan, copy of 37a7869
     - -671.5 (capture -88.6)
     - -2312.8
     - not run
     - 
     - not run
     - 2,964
     - `scan trial`_
   * - place-top-5
     - both
     - make place LEVEL=gpm_top from a clean checkout of 301316b
     - part -7.1, top +71.2 (capture +63.8)
     - part -11.8, top 0
     - not run
     - part 0, top 7,457
     - not run
     - 
     - `top placement`_
   * - route-part-1
     - gpm_part
     - clock tree and routing trial, scripts not landed
     - SS -98.0 after the tree
     - 
     - FF -7.3, +8.9 after global-route repair
     - 0 (global route)
     - 2,201 router violations, unconverged
     - 
     - `routing trial`_
   * - place-scan-1
     - both
     - placement with scan stitched, working tree of 39302de
     - part -3.8, top +1.7 (capture -40.1)
     - part -7.3, top 0 (capture -1908.3)
     - not run
     - part 0, top 7,897
     - not run
     - part 6,379, top 2,963
     - `scan placement`_
   * - place-scan-2
     - gpm_top
     - placement with scan, the R20 fix and shift-only chain-end timing, 06d2fe6
     - +41.5 (capture +30.9)
     - 0
     - not run
     - 9,790
     - not run
     - 
     - `scan placement`_
   * - route-top-2
     - gpm_top
     - clock tree and global route, detailed routing killed in iteration 1 (out of memory)
     - SS -663.6 after the tree (port paths only)
     - -23,878.5
     - FF +5.3 after the tree, -10.5 at global route
     - 0 (global route)
     - 8,704 after iteration 0, unfinished
     - 
     - `top routing`_
   * - route-part-3 to gds-8, so-part-4
     - gpm_part
     - routed, repaired by flavor swaps and signed off, working tree of 87b0158 with the 5.4 um grid
     - +5.3 (SS, every mode)
     - 0
     - FF +6.1
     - 0 (global route)
     - 0 router violations; sign-off DRC and LVS pass
     - 
     - `partition routing`_
   * - flow-part-1, so-part-5
     - gpm_part
     - make gds at 87b0158 with the 3.6 um grid, full sign-off
     - +7.8 (SS, every mode)
     - 0
     - FF +6.2
     - 0 (global route)
     - 0 router violations; sign-off DRC and LVS pass
     - 
     - `partition routing`_
   * - flow-top-1, so-top-1
     - gpm_top
     - routed trial on the partition of route-part-3, full sign-off
     - SS -51.0
     - -70.3
     - SS -105.7, FF -100.4 (port paths)
     - 0 (global route)
     - 0 router violations; 3 wires missing from the GDS
     - 
     - `top routing`_
   * - flow-part-2, so-part-7
     - gpm_part
     - rebuilt from the tree stage with slew margin on the global routes (scripts of 683c28d), full sign-off
     - +5.9 (SS, every mode)
     - 0
     - FF +6.1
     - 0 (global route)
     - 0 router violations; sign-off DRC and LVS pass, routing check 1 corner-spacing marker
     - 7,042
     - `second pass`_
   * - cts-top-3 to cts-top-8
     - gpm_top
     - tree-stage trials: constraints for the chain ends, leaves hung on near branches, gated branches balanced, port leaves pulled, hold repair repeated
     - -611.9 (cts-top-3) to -38.5 (cts-top-8)
     - 
     - FF -81 (cts-top-4) to +7.3 (cts-top-8)
     - 
     - not run
     - 
     - `second pass`_
   * - route-top-3
     - gpm_top
     - route stage with the detailed router's layer options; stopped on DRT-0509 after the global route
     - GRT -147.8
     - -22,997
     - GRT -86.6
     - 0
     - not run
     - 
     - `second pass`_
   * - flow-top-2, so-top-2
     - gpm_top
     - make gds at 8749f1f on flow-part-2, no timing repair on the global routes, full sign-off
     - SS -34.4
     - -85.2
     - SS -68.2, FF -75.7 (into the regfiles)
     - 0 (global route)
     - 0 router violations; sign-off DRC and LVS pass, 27 nets on M8
     - 3,398
     - `second pass`_
   * - so-top-2b
     - gpm_top
     - signoff --only constrained,exceptions,sdc on flow-top-2 with the scan_in bound of 45de570
     - 
     - 
     - 
     - 
     - constrained 40 of 40, exceptions 3 of 3, sdc 49 of 49
     - 
     - `second pass`_
   * - flow-top-3
     - gpm_top
     - make gds at 5fd0529 on flow-part-2, hold repair on the global routes (stopped at -41.1 ps, RSZ-0064); not signed off
     - SS -28.3
     - -151.4
     - SS -11.2, FF -33.3 (into the regfiles)
     - 0 (global route)
     - 0 router violations, 29 nets on M8
     - 
     - `third pass`_
   * - so-gs-1
     - gpm_top
     - signoff --only gatesim,bench on flow-top-2, bench of f7dc48b
     - 
     - 
     - 
     - 
     - bench 16 of 16, gatesim 22 of 22
     - 
     - `third pass`_
   * - eco-top-1
     - gpm_top
     - eco stage on flow-top-3's routes, hold buffers, only changed nets routed again
     - SS -37.2 (after flavor swaps)
     - 
     - +6.0 after 13 buffers (before routing)
     - 
     - stopped on DRT-1231 after 45 minutes
     - 
     - `third pass`_
   * - eco-part-1
     - gpm_part
     - eco stage on flow-part-2's routes, whole-die check_drc and nets of its markers routed again
     - 
     - 
     - 
     - 
     - 660 markers, then 455 after a clean reroute; step dropped
     - 
     - `third pass`_
   * - eco-top-2
     - gpm_top
     - eco and final stages of 6bfe6ce on flow-top-3's routes: setup and hold repair on the extracted wires, every signal wire routed again
     - SS -17.3
     - -102.4
     - SS +5.5, FF -8.3
     - 
     - 0 router violations, no net above M7
     - 
     - `third pass`_
   * - so-eco-2
     - gpm_top
     - signoff --only slack,clocks,routing,antenna,electrical,parasitics on eco-top-2
     - SS -17.3
     - 
     - FF -8.3
     - 
     - routing passes; 2 pins over the slew limit; port skew 58.0 ps; clock-pin slew 92.7 ps
     - 
     - `third pass`_
   * - sig-1
     - gpm_part
     - make signoff THREADS=12 from a clean checkout of 6bfe6ce; byte-identical to flow-part-2
     - SS +5.9
     - 0
     - FF +6.1
     - 0 (global route)
     - SIGNOFF OPEN, 26 passed, routing open (1 marker); checks pass
     - 7,042
     - `third pass`_
   * - sig-1
     - gpm_top
     - the same run; top stages at e7e4f37 (post-route hold margin 20 ps)
     - SS -19.6 (func), -41.7 (capture)
     - -318.5 (capture)
     - SS +15.2, FF +0.5
     - 0 (global route)
     - SIGNOFF FAIL, 23 passed; 0 router violations, no net above M7, DRC and LVS pass
     - 3,664
     - `third pass`_
   * - flat-sig-1
     - both
     - checks/flat_timing.py of ab8977f on a copy of sig-1's build (slow corner of func, bist and shift read)
     - SS -17.8
     - -151.3
     - SS -71.9 on input ports (reference mean includes the partitions' registers)
     - 
     - 
     - 
     - `third pass`_
   * - cts-top-1
     - gpm_top
     - clock tree trial, 051ca37 working tree, rst_n among the port-skew ports
     - stopped: the pull diverged, worst port register 131.7 ps from the mean
     - 
     - not run
     - 
     - 
     - 
     - `fourth pass`_
   * - cts-top-2
     - gpm_top
     - clock tree, 051ca37, on sig-1's placement
     - SS +5.2 (placement parasitics)
     - 
     - SS +10.2, FF +3.8
     - 
     - 
     - 
     - `fourth pass`_
   * - flow-top-4
     - gpm_top
     - GDS, 051ca37 and 942e3ce, on cts-top-2
     - SS -63.2 (every mode but shift)
     - 
     - FF -1.7 (bist, shift, capture, tap)
     - 0 (global route)
     - 0 router violations, no net above M7
     - 
     - `fourth pass`_
   * - drc-part-1
     - gpm_part
     - post-route reroute of two nets, final, GDS
     - 
     - 
     - 
     - 
     - 0 router violations after 7 passes; sign-off routing finds no marker
     - 
     - `fourth pass`_
   * - so-part-fp1
     - gpm_part
     - sign-off, 656739f
     - +6.1 (worst corner and mode)
     - 
     - +6.0
     - 
     - SIGNOFF PASS, 27 checks; DRC and LVS pass
     - 7,042
     - `fourth pass`_
   * - flow-top-5
     - gpm_top
     - post-route repair, ed6064a
     - +1.1 on the old wires after the repair
     - 
     - +20.0 on the old wires
     - 0 (global route)
     - 0 router violations after the reroute
     - 
     - `fourth pass`_
   * - b3
     - gpm_top
     - final and GDS of 2284ab2 on flow-top-5
     - SS -41.7 (func, bist, tap), -79.1 (capture)
     - -4,011.6 (capture)
     - SS +18.7, FF +3.2
     - 
     - 
     - 
     - `fourth pass`_
   * - cts-top-3
     - gpm_top
     - clock tree trial, 0f47674, rst_n registers fed later
     - SS +2.1 (placement parasitics)
     - 
     - SS +10.1, FF +8.2
     - 
     - 
     - 
     - `fifth pass`_
   * - cts-top-4
     - gpm_top
     - clock tree trial, 948fd36, rst_n registers also pulled
     - stopped: SS -105.6, the pull diverged
     - -1,039.9
     - SS -293.8
     - 
     - 
     - 
     - `fifth pass`_
   * - sig-2
     - gpm_part
     - make signoff, 9ea763b, from synthesis on a new machine
     - +6.1 (worst corner and mode)
     - 
     - +6.0
     - 0 (global route)
     - SIGNOFF PASS, 27 checks
     - 7,042
     - `fifth pass`_
   * - sig-2
     - gpm_top
     - post-route repair, c62fe37 to 0ef86f0
     - stopped on RSZ-0074 four times, on RSZ-0060 once
     - 
     - 
     - 
     - 
     - 
     - `fifth pass`_
   * - eco-top-b
     - gpm_top
     - post-route repair trial without setup repair
     - stopped on GRT-0116 (incremental overflow 8)
     - 
     - -1.2 and then +19.5 on the old wires
     - 
     - 
     - 
     - `fifth pass`_
   * - sig-3
     - gpm_part
     - sign-off, 14de90d
     - +6.1 (worst corner and mode)
     - 
     - +6.0
     - 
     - SIGNOFF PASS, 27 checks
     - 7,042
     - `fifth pass`_
   * - sig-3
     - gpm_top
     - post-route repair 0ef86f0, final, GDS and sign-off, 14de90d
     - SS -16.6 (func, bist, capture, tap)
     - -120.0
     - SS +18.7, FF +3.2
     - 0 (global route)
     - SIGNOFF FAIL, 25 passed; 0 router violations, DRC and LVS pass
     - 3,684
     - `fifth pass`_
   * - flat-joined
     - gpm_top
     - flat timing of sig-3's layout with joined parasitics, 20a49b0
     - SS -51.0 (partition pin edges); top's own -16.6
     - -574.6
     - SS +16.3, FF +3.2 (was -19.1 and -10.9 with ``-path`` reads)
     - 
     - 
     - 
     - `sixth pass`_
   * - pin-slew-1
     - gpm_top
     - placement trial, partition views with a 150 ps pin slew limit, ea307ca
     - -94.9 (``u_merge``)
     - -174.3
     - not run
     - 12
     - 
     - 
     - `sixth pass`_
   * - eco-top-6
     - gpm_top
     - post-route repair 80d6c69 (a first start was killed for memory in the router)
     - -0.5 after the post-route session (-88.4 on the rerouted wires)
     - -0.9
     - +1.1
     - 
     - 0 router violations
     - 
     - `sixth pass`_
   * - sig-5
     - gpm_top
     - final, GDS and sign-off of eco-top-6, 80d6c69
     - SS -1.9 (func, bist, capture, tap)
     - -3.4 (capture -4.8)
     - SS +5.5, FF +1.1
     - 0 (global route)
     - SIGNOFF OPEN, 26 passed; DRC and LVS pass
     - 3,685
     - `sixth pass`_
   * - sig-4
     - gpm_part
     - ``make signoff`` from a clean checkout, dd6f0f8
     - +6.1 (worst corner and mode)
     - 
     - +6.0
     - 
     - SIGNOFF PASS, 26 checks (lock does not apply there)
     - 7,042
     - `sixth pass`_
   * - sig-4
     - gpm_top
     - ``make signoff`` from a clean checkout, dd6f0f8
     - SS -16.6 (func, bist, capture, tap)
     - -120.0
     - SS +18.7, FF +3.2
     - 0 (global route)
     - SIGNOFF OPEN, 25 passed; 0 router violations, DRC and LVS pass
     - 3,684
     - `sixth pass`_
   * - rsz-probe
     - gpm_part
     - ``repair_timing -setup`` with 40 ps of margin on sig-5's routed partition, with and without ``estimate_parasitics -global_routing``
     - -11.5 to +17.5 with the estimate; stopped on RSZ-0074 without it
     - 
     - 
     - 
     - 
     - 
     - `seventh pass`_
   * - flow-part-3
     - gpm_part
     - floorplan to GDS with the pin budget, 3997518 (post-route repair by cells)
     - SS -10.3 (1 endpoint; -37.0 after the flavor swaps alone)
     - -10.3
     - SS +18.1, FF +5.1
     - 
     - 0 router violations
     - 6,985
     - `seventh pass`_
   * - so-part-8
     - gpm_part
     - sign-off and checks of flow-part-3
     - SS -10.3
     - 
     - FF +5.1
     - 
     - SIGNOFF FAIL, 26 passed (slack, sdc failed); DRC and LVS pass
     - 6,985
     - `seventh pass`_
   * - flow-top-6
     - gpm_top
     - floorplan to route on flow-part-3's views, 3997518; stopped in the route stage's hold repair
     - placed -0.2, tree +7.9
     - placed -0.2
     - tree SS +10.3, FF +7.9; global routes -198.8
     - 18
     - not run
     - 3,014 (placed)
     - `seventh pass`_
   * - flow-part-4 (trial)
     - gpm_part
     - synthesis to the post-route repair with the constraints of d3e700c, in a clone of 37383a0, 4 threads
     - +6.5 after the post-route repair (flow constraints); -40.7 extracted before it
     - 
     - +6.3 (both corners)
     - 0
     - 0 router violations
     - 6,375 (placed)
     - `seventh pass`_
   * - grt-top-2 (trial)
     - gpm_top
     - flow-top-6's tree with repeaters on clock nets over 100 um (60 um), global route without pin access
     - 
     - 
     - FF -44.6 (-85.6 with 60 um); flow-top-6's tree -167.2
     - 0
     - not run
     - 
     - `eighth pass`_
   * - grt-top-3 (trial)
     - gpm_top
     - tree stage of 3515a69's scripts on flow-top-6's placement (repeaters over 100 um), route stage to its hold repair, clocks from M4
     - 
     - 
     - global routes -113.1; repair made no step
     - 0
     - not run
     - 
     - `eighth pass`_
   * - grt-top-4 (trial)
     - gpm_top
     - as grt-top-3, clocks from M5
     - global routes -71.4
     - -3,981.2
     - global routes -73.8 (TNS -41,694.9)
     - 0
     - not run
     - 
     - `eighth pass`_
   * - grt-top-5 (trial)
     - gpm_top
     - as grt-top-4, with the balance of gates and regfile clock pins on the global routes (5 rounds) and the route stage's hold repair
     - global routes -82.8 after the repair
     - 
     - -62.4 after the balance; -0.6 after 1,959 hold buffers
     - 0
     - not run
     - 
     - `eighth pass`_
   * - grt-top-6 (trial)
     - gpm_top
     - as grt-top-5, leaf buffers balanced too
     - global routes -101.3 after the repair
     - 
     - -43.2 after the balance; -9.2 after 1,095 hold buffers and the incremental route
     - 0
     - not run
     - 
     - `eighth pass`_
   * - sig-6
     - gpm_part
     - placement to GDS, sign-off and checks, 3515a69, 8 threads
     - SS +6.2
     - 0
     - FF +8.5, SS +13.1
     - 0
     - SIGNOFF FAIL, 26 passed (clocks: port skew 62.6 ps; slack only on its pending row); DRC, LVS, IR pass
     - 7,075
     - `eighth pass`_
   * - sig-6
     - gpm_top
     - floorplan to the post-route repair on sig-6's partition views, 3515a69 to 68e6111; stopped in the post-route session
     - placed +29.9, tree -110.5, extracted after the reroute -14.6
     - -82.6
     - global routes -28.4 before repair, -18.0 after; extracted after the reroute -0.2
     - 0
     - 0 router violations
     - 
     - `eighth pass`_
   * - flow-top-7 (trial)
     - gpm_top
     - tree stage to the post-route repair on sig-6's placement and partition views, scripts of 4110967 (setup repairs keep their buffers); final stage stopped
     - tree -67.1; extracted after the reroute -27.0 with three corners loaded, +30.2 at SS alone
     - -86.2 (three corners)
     - global routes -64.8 before repair, -2.9 after; extracted after the reroute +0.1
     - 0
     - 0 router violations, no slew or capacitance violation after the reroute
     - 
     - `ninth pass`_
   * - sig-7
     - gpm_part
     - tree stage to GDS, sign-off and checks, 1a6d0f2, 8 threads
     - SS +9.3
     - 0
     - FF +6.3, SS +14.3
     - 0
     - SIGNOFF OPEN, 27 passed (clocks: port skew 59.6 ps at SS, 2 of 580 over); DRC, LVS, IR pass
     - 7,060
     - `ninth pass`_
   * - sig-7 (first try)
     - gpm_top
     - floorplan to the route stage on sig-7's partition views, e9f8b95; stopped
     - placed -130.6, tree -104.0 (u_merge.running_pair[1]_reg into res_data, one 385 um net)
     - -795.6 (placed)
     - 
     - 
     - 
     - 
     - `ninth pass`_
   * - sig-7
     - gpm_top
     - placement to GDS, sign-off and checks, 160173d, 8 threads
     - placed +37.0, tree +0.1, sign-off -20.2 (mc_tag[1] into u_sequencer)
     - -162.9
     - sign-off FF -0.2 (tms into u_tap), SS +22.6
     - 0
     - SIGNOFF FAIL, 24 passed (crossings: a configuration entry, mended since; electrical: its stale pending row only; open: slack, clocks, levels); DRC, LVS, IR pass
     - 3,880
     - `ninth pass`_
   * - sig-8
     - gpm_part
     - synthesis to GDS, sign-off and checks, 49f76a7, 8 threads
     - SS +7.8
     - 0
     - FF +5.3, SS +9.3
     - 0
     - SIGNOFF OPEN, 27 passed (clocks: port skew 47.6 ps at SS, 1 of 580 over, u_bist.fail[2]_reg early); DRC, LVS, IR pass
     - 7,073
     - `tenth pass`_
   * - eco-top-8
     - gpm_top
     - post-route repair with the clock skew steps on sig-7's routed top, working tree of 21ae303; stopped
     - extracted -23.0 after the swaps, -19.1 after the leaf clocks (three corners)
     - 
     - 
     - 
     - stopped in the setup repair on EST-0104 after clock nets were changed in the database
     - 
     - `tenth pass`_
   * - sig-8
     - gpm_top
     - floorplan to GDS inside make signoff, sign-off and checks, 2edaf33, 8 threads
     - placed +33.9, tree +0.2, sign-off -2.4 (u_spine.bc_data[459]_reg into u_part1); flat -10.3
     - -6.6
     - sign-off FF +9.2, SS +24.4
     - 0
     - SIGNOFF FAIL, 26 passed (clocks: its stale pending row only; open: slack, levels); DRC, LVS, IR pass
     - 3,889
     - `tenth pass`_
   * - sig-9
     - gpm_part
     - post-route repair to GDS, sign-off and checks, cc5409c (sign-off again at e38a945 after its pending row was removed), 8 threads
     - SS +7.9
     - 0
     - FF +8.0, SS +9.3
     - 0
     - SIGNOFF PASS, 28 passed (port skew 39.6 ps at SS); DRC, LVS, IR pass
     - 7,073
     - `eleventh pass`_
   * - sig-9 (first top)
     - gpm_top
     - floorplan to the route stage inside make signoff, cc5409c; stopped
     - placed +14.4, tree +0.1 (with the partition pin guard in every stage)
     - 
     - tree SS -108.3
     - 
     - stopped: the writer's port registers 63.7 ps after the mean at the tree stage
     - 
     - `eleventh pass`_
   * - sig-9
     - gpm_top
     - floorplan to GDS on sig-9's partition, sign-off and checks, e38a945, 8 threads
     - placed +33.9, tree +0.2, sign-off +5.1 (u_reader.s2_p1[1]_reg into u_spine.bc_data[324]_reg); flat +5.1
     - 0
     - sign-off FF +12.1, SS +28.1, shift FF +1.5
     - 0
     - SIGNOFF OPEN, 28 passed (electrical: max slew 480.6 ps at SS on 11 nets; the first run failed on it before its pending row); DRC, LVS, IR pass
     - 3,887
     - `eleventh pass`_
   * - sig-10
     - gpm_top
     - floorplan to GDS on sig-9's partition, sign-off and checks, 6ef0f28 (sign-off at ffa979c after its pending row was removed), 8 threads
     - placed +33.9, tree +0.2 (both byte-identical to sig-9), sign-off +5.4 (u_reader.s2_p1[0]_reg into u_spine.bc_data[359]_reg); flat +5.4
     - 0
     - sign-off FF +10.7, SS +27.1; flat +2.1
     - 0
     - SIGNOFF PASS, 29 passed (max slew 304.4 ps at SS, port skew 38.0 ps); DRC, LVS, IR pass
     - 3,911
     - `twelfth pass`_
   * - sig-10 (clean)
     - both
     - make signoff from a clean clone of 0f54e77 into an empty build folder, 8 threads; stopped at the session's end
     - partition as the kept build (sign-off SS +7.9); top placement, tree and routes byte-identical to sig-10
     - 0
     - partition FF +8.0
     - 0
     - gpm_part SIGNOFF PASS, 27 passed (lock not applicable in the clone), checks pass; top not judged
     - 7,073
     - `twelfth pass`_
   * - sig-11
     - gpm_part
     - make signoff from a clean clone of fc0e067 into an empty build folder, 8 threads, on a new machine
     - sign-off +7.9 (u_load.first_total1[2]_reg into u_ram7.data_q[124]_reg)
     - 0
     - sign-off FF +8.0
     - 0
     - SIGNOFF PASS, 27 passed (lock passed alone, see record); port skew 39.6 ps, IR 0.28%; checks pass
     - 7,073
     - `thirteenth pass`_
   * - sig-11
     - gpm_top
     - the same make signoff, on sig-11's partition; hand-off of both levels on its build
     - sign-off +5.4 (u_reader.s2_p1[0]_reg into u_spine.bc_data[359]_reg); flat +5.4
     - 0
     - sign-off FF +10.7, SS +27.1; flat +2.1
     - 0
     - SIGNOFF PASS, 29 passed (max slew 304.4 ps at SS, port skew 38.0 ps, IR 1.82%, 334.5 mW); checks pass (flat +5.4 / +2.1, BIST 6,012 cycles, capture 32,434 of 32,434 bits, power case 62.04 mW)
     - 3,911
     - `thirteenth pass`_
   * - ir-model-A to ir-model-M
     - gpm_top
     - exploration model of the power grid stage's ``VDD`` network fed at the 50 um bump array, no sign-off figure (working trees of this pass before 6f64dee): release grid 5.14%, first bump-array grid (3bc4ec2) 1.86%, chosen grid (6f64dee) 1.82%
     - 
     - 
     - not run
     - 
     - 
     - 
     - `fourteenth pass`_
   * - place-bump-1 to place-bump-3
     - gpm_top
     - placement on the placed partition's views, 6 threads: release grid, grid of 3bc4ec2, grid of 6f64dee
     - 
     - 
     - not run
     - 1, 40, 87
     - 
     - 
     - `fourteenth pass`_
   * - sig-12
     - gpm_part
     - make signoff in the working checkout at 6f64dee, 8 threads, on the partition built earlier in the pass
     - sign-off +7.9 (u_load.first_total1[2]_reg into u_ram7.data_q[124]_reg)
     - 0
     - sign-off FF +8.0
     - 0
     - SIGNOFF PASS, 28 passed; port skew 39.6 ps, IR 0.28%; checks pass
     - 7,073
     - `fourteenth pass`_
   * - sig-12
     - gpm_top
     - the same make signoff: the top from synthesis with the bumps on one 50 um array and its drop check fed at them
     - placed +46.1, sign-off +9.4 (u_spine.bc_data[435]_reg into u_part3/bc_data[435]); flat +5.2
     - 0
     - sign-off FF +12.1, SS +28.0; flat +6.8
     - 0
     - SIGNOFF FAIL, 26 passed: IR 2.19% / 2.25% (limit 2.0), clock-pin slew 99.7 ps at TT, slew 328.4 ps at SS; SIGNOFF OPEN, 27 passed, with signoff/pending; checks pass
     - 3,785
     - `fourteenth pass`_
   * - patch-1
     - gpm_top
     - trial of the patch stage on sig-12's 6_eco.odb, outside the build, 8 threads
     - 
     - 0
     - 
     - 0
     - 57 clock cells moved, 89 nets routed again in 41 min; the port nets kept their old guides (the global router's incremental round), which led to drawn guides
     - 
     - `fifteenth pass`_
   * - sig-13
     - gpm_part
     - make signoff in the working checkout at a46a666, 8 threads, on sig-12's build; final stage again, views byte-identical
     - sign-off +7.9
     - 0
     - sign-off FF +8.0
     - 0
     - SIGNOFF PASS, 28 passed, figures as sig-12
     - 7,073
     - `fifteenth pass`_
   * - sig-13
     - gpm_top
     - the same make signoff: sig-12's repaired top through the patch stage (57 clock cells onto their straps, a clock buffer for the reset synchronizer, 9 north port nets on M7)
     - sign-off +8.2; flat failed on hold
     - 0
     - sign-off FF -21.2 (36 endpoints), TT -6.1, SS +16.7
     - 0
     - SIGNOFF FAIL, 25 passed: IR 1.90% / 1.78%, clock-pin slew 53.1 ps, slew 286.7 ps all met; slack failed on hold; the stage stays out of the build
     - 3,785
     - `fifteenth pass`_
   * - patch-2
     - gpm_top
     - make signoff in the working checkout at 2c633d2, 8 threads, on sig-12's build: the patch stage in the build, no global-route round
     - 
     - 
     - 
     - 
     - stopped in the detailed route on DRT-0222 at clkbuf_leaf_0_clk/Y after about 25 min; the partition's sign-off passed
     - 
     - `sixteenth pass`_
   * - patch-3
     - gpm_top
     - the same at dd4f6e8 (pin stacks over whole pin boxes, unguided-pin check)
     - 
     - 
     - 
     - 
     - the same stop after 134 s: the buffer's net has one pin
     - 
     - `sixteenth pass`_
   * - sig-14
     - gpm_part
     - make signoff in the working checkout at c91400f, 8 threads, on sig-12's build
     - 
     - 
     - 
     - 
     - SIGNOFF PASS, as read from the run's log
     - 
     - `sixteenth pass`_
   * - sig-14
     - gpm_top
     - the same make signoff: sig-12's repaired top through the reworked patch stage (57 clock cells, clkbuf_patch_0, 9 port nets on M7, 89 nets routed again)
     - patch session -1.6 (10 ps partition guard)
     - -4.0
     - patch session FF +6.0
     - 
     - 0 router violations; sign-off ran, verdict lost with the machine (not claimed)
     - 
     - `sixteenth pass`_
   * - sig-15
     - gpm_part
     - make signoff in the working checkout at a047fd4 (c91400f's flow with the patch stage's register rule), 8 threads, from an empty build folder on a new machine
     - sign-off +7.9
     - 0
     - sign-off FF +8.0
     - 
     - SIGNOFF PASS, 28 passed, figures as sig-12
     - 7,073
     - `sixteenth pass`_
   * - sig-15
     - gpm_top
     - the same make signoff, from synthesis
     - 
     - 
     - 
     - 
     - not ended when recorded: route stage running at 04:30; no verdict
     - 
     - `sixteenth pass`_

.. _fifteenth pass: fifteenth_pass.rst
.. _sixteenth pass: sixteenth_pass.rst
.. _synthesis: synthesis.rst
.. _partition placement: place_part.rst
.. _top placement: place_top.rst
.. _function checks: function.rst
.. _scan trial: scan_trial.rst
.. _routing trial: route_trial.rst
.. _scan placement: scan_place.rst
.. _simulation checks: simulation_checks.rst
.. _top routing: route_top.rst
.. _partition routing: route_part.rst
.. _second pass: second_pass.rst
.. _third pass: third_pass.rst
.. _fourth pass: fourth_pass.rst
.. _fifth pass: fifth_pass.rst
.. _sixth pass: sixth_pass.rst
.. _seventh pass: seventh_pass.rst
.. _eighth pass: eighth_pass.rst
.. _ninth pass: ninth_pass.rst
.. _tenth pass: tenth_pass.rst
.. _eleventh pass: eleventh_pass.rst
.. _twelfth pass: twelfth_pass.rst
.. _thirteenth pass: thirteenth_pass.rst
.. _fourteenth pass: fourteenth_pass.rst
