Partition clock tree, routing and first sign-off
================================================

The partition was taken from placement to GDS in runs place-1 to gds-8, from a working tree whose stage scripts landed in commit 87b0158, with the power grid as it stood before that commit (M5 straps at 5.4 um). Every OpenROAD run used 6 threads. Sign-off run so-part-4 judged the result.

Clock tree
----------

In cts-1 one gated group held registers in both logic columns, and the tree builder drove three of its leaves across the middle macros (a leaf at x = 153 um drove 13 registers at x = 78 um). Clock-pin slew reached 194 ps and FF hold -23.0 ps. The clock tree stage now splits every leaf whose sinks leave a gap of more than 30 um and drives the far group from a BUFx12 of its own, fed from the leaf buffer's input.

.. list-table:: Clock tree on the extracted parasitics of final-1, func mode
   :header-rows: 1

   * - corner
     - insertion min / mean / max (ps)
     - skew (ps)
     - worst clock-pin slew (ps)
     - port registers, farthest from the mean (ps)
   * - SS
     - 364.0 / 441.6 / 477.5
     - 113.5
     - 43.6
     - 33.0 (bar 47.2)
   * - TT
     - 260.5 / 318.7 / 349.0
     - 88.5
     - 38.5 (limit 60)
     - 29.6
   * - FF
     - 204.4 / 251.6 / 279.6
     - 75.1
     - 36.9
     - 27.3

Routing
-------

Global routing had no overflow (M2 51.4%, M3 44.7%, M4 49.2% after repair). Setup repair on the global routes took SS setup from -39.4 ps to 0, and hold repair added 727 buffers. With the macros' M4 pins on tracks, detailed routing (route-3) converged in 45 minutes:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 16,309
     - 2,405
     - 1,766
     - 41
     - 1
     - 1
     - 0

After iteration 0 most markers were M2 end-of-line keep-out and M3 spacing, spread over the core. The trial of ``runs/route_trial.rst`` had most likely been stopped too early at 2,201. The routed partition has 399,453 um of wire and 539,641 vias. ASAP7's technology LEF has no antenna rules and the kit has no antenna cell, so antenna repair had nothing to do.

Post-route repair
-----------------

On the extracted parasitics of final-1, SS setup was -25.6 ps (``segment_data[338]_reg`` to ``u_load.stage_three_carry[21]_reg``, 96 ps of clock skew against it) and FF hold +2.9 ps. ``repair_timing`` on a routed database read back from disk stops in this OpenROAD build (``[ERROR RSZ-0074] Failed to build tree from global routes``, and a crash in the global router on a cell swap), so the post-route repair stage swaps threshold flavors, which share one layout: cells on paths with less than 5 ps of setup slack go to SLVT (329 cells in three passes), and cells on paths with less than 6 ps of hold slack go one flavor slower. Extraction for the stage runs in a session of its own, because in one run it dropped router patches, which LVS found.

.. list-table:: Final timing of gds-8 (ps)
   :header-rows: 1

   * - mode
     - SS setup WNS / TNS
     - SS hold
     - FF setup
     - FF hold
   * - func, bist, capture
     - +5.3 / 0
     - +14.7
     - +235.4
     - +6.1
   * - shift
     - +2,327
     - +14.7
     - 
     - +6.1

Shift is timed with ``scan_en`` free, because OpenSTA passes no clock through an ICG whose SE is held at 1, which leaves every gated register unconstrained.

Sign-off
--------

so-part-4 (``signoff run signoff/gpm_part.toml`` on gds-8): 22 checks pass, among them slack (72 of 72), routing, DRC, LVS, equivalence, RTL comparison, crossings, power, coverage and mutants. Failed:

- ir: ``drop/VDD: 0.79243 % (at most 0.4)`` and ``drop/VSS: 2.2781 % (at most 0.4), 15.9 mV at delaybuf_24_clk (104.058, 8.64)``. The VSS rail on the edge of the lower macros' halo had no via stacks under the middle macros, and the rails of both logic columns ran up to 4.2 um past their last M5 strap towards the macros. Commit 87b0158 changes the grid (M5 at 3.6 um, grid halo half a row inside the placement halo), which a rebuilt grid on this routed database puts at 0.30% and 0.24%.
- electrical: 33 pins over the 320 ps slew limit at SS, nearly all the loads of one AND2x2 that drives 33 loads across the south strip (390 ps). It needs a larger driver and new wires, which the flavor swaps cannot give.
- gatesim: every gate-level run stopped at cycle 0 on the sequencer's schedule assertion in the top's RTL, before any reset. The assertion now starts at the first reset (commit 408a8bc).
- record: no run was recorded.

Port skew passed by 0.24 ps (46.9 against 47.2 ps) in so-part-4 and failed by 1.7 ps in so-part-1 on the same tree, because the end lockups hang on whatever leaf clocks their launching flip-flop.

Run flow-part-1
---------------

``make gds LEVEL=gpm_part THREADS=6`` rebuilt the partition from synthesis at commit 87b0158, with the new grid (M5 straps at 3.6 um and the grid halo half a row inside the placement halo), in 88 minutes: placement 7 minutes, clock tree 9, routing 62, post-route repair 1.5 and final 9. The extra M5 straps slowed detailed routing only a little:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 17,726
     - 2,653
     - 2,270
     - 53
     - 7
     - 5
     - 5
     - 0

.. list-table:: Final timing of flow-part-1 (ps)
   :header-rows: 1

   * - mode
     - SS setup WNS / TNS
     - SS hold
     - FF setup
     - FF hold
   * - func, bist, capture
     - +7.8 / 0
     - +13.9
     - +219.0
     - +6.2
   * - shift
     - +2,744.4
     - +13.9
     - +3,635.6
     - +6.2

The clock tree put the mean register arrival at 428.5 ps at SS, 308.8 ps at TT and 242.5 ps at FF, with the worst register clock-pin slew 49.8 ps at TT (limit 60). The post-route repair swapped 258 cells to SLVT for setup, 6 drivers for slew and 17 cells to slower flavors for hold. The final netlist holds 7.1% SLVT cells, and standard cells take 66.8% of the core less the macros and their halos (``checks/netlist_share.py``). The chain check on the final database and the shift simulation of the final netlist pass (9 chains, 2,705 bits).

Sign-off run so-part-5 (``signoff run signoff/gpm_part.toml --record`` on flow-part-1) passed every check that judges the layout except electrical: slack (73 items), IR drop on both rails with the new grid, routing, DRC, LVS, parasitics, clocks, equivalence, RTL comparison, crossings, structure, power (52.3 mW), macros, coverage and mutants. The other failures were pending rows under which nothing fails any longer, and the pending list has been cut to what still fails. Still failing:

- electrical: 54 pins over the 320 ps slew limit at SS, the worst on the ``scan_en`` tree at the clock gates' SE pins (``u_load.u_stage_gate.u_icg/SE``, 368 ps). Placement repairs slew, but the hold buffers and setup repair that follow are never checked for it again. The route stage now runs ``repair_design`` on the global routes ahead of the setup repair. That change has not been run.
- gatesim: 20 of 22 items passed. The ``bist_fault`` run missed its planted fault on the synthesized and final netlists (``BIST_STATUS 0000000000001, expected 0004000000001``), because the RAM model looked for the plusarg's instance path as one string, while the flattened netlist names the instance ``\u_u_ram5.u_macro``. The models now look for each level of the path in order. ``signoff run --only gatesim`` on the same layout then passed all 22 items (run so-part-6).

The recorded figures are in ``runs/signoff.csv``: setup slack 7.8 ps, hold slack 6.2 ps, 66,761 timed endpoints, 7,037 um2 of cells, 396,326 um of wire.
