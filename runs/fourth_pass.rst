Fourth pass: clock tree at the ports and leaves, the partition's marker, and the job gate
=========================================================================================

This record covers the trials cts-top-1, cts-top-2, drc-part-1 and eco-gate-1, the partition's route rerun part-route-3, the top runs flow-top-4 and flow-top-5, and the partition's sign-off so-part-fp1. Every OpenROAD run of a stage used 12 threads, the count of ``make signoff``, so that its results can stand in the build; trials outside a stage used 4.

Partition route rerun, part-route-3
-----------------------------------

Commit f2cdf89 had moved the router-violation count of ``route.tcl`` into ``layers.tcl``, which made sig-1's partition route stage stale. ``make route LEVEL=gpm_part THREADS=12`` at 942e3ce, on sig-1's build: the stage log equals sig-1's line for line apart from times, and the routed DEF written from both databases is byte-identical (``cmp``), while the two ``.odb`` files differ in their bytes. The clock tree stage, rerun for the shared clock procedures of 051ca37 and 5f44507, wrote a byte-identical ``5_cts.odb`` both times, so the route stage stayed up to date.

Top clock tree, trials cts-top-1 and cts-top-2
----------------------------------------------

Both ran the top's clock tree stage of commit 051ca37 on sig-1's placement.

Leaves. sig-1's clock-pin slew (87.6 ps at TT against 60) came from leaves that reach across a regfile column: ``clknet_leaf_8_clk_regs`` drove four registers at x = 22.8 to 24.6 um and eight at 47.2 to 54.1 um, on either side of the two middle columns (28.9 to 45.6 um), and its wire ran 27 um up on M3 to cross the column on M6. Four write-gate leaves of the store had their buffer in the other channel from all ten of their registers (21 to 28 um away). The stage now splits a leaf at a gap of 15 um in x or y (30 before), and moves a leaf buffer that lies more than 12 um from its sinks' centroid to it before legalizing. In cts-top-2 that split 27 leaves and pulled 9 buffers.

Port registers. sig-1 had port registers on both sides of the window after routing: ``u_merge.res_data[34]_reg`` 55.9 ps early at SS, on a leaf that the stage had pulled one level up. The stage now also feeds a leaf through clock buffers when all its port registers come more than 25 ps before the mean (late arrival at SS), as far as its latest port register stays within 10 ps after it.

- cts-top-1 took ``rst_n`` among the port-skew ports, since the capture mode times the registers it reaches as port registers (620 there against 306). The pull diverged: 39 late leaves at first, hung as far up as the register tree's root, the mean rose by 47 ps over four rounds and the worst port register went from 49.9 to 131.7 ps away from it. Stopped; the ports are ``mc_*`` and ``res_*`` again.
- cts-top-2 (the committed settings): six late leaves were hung higher and eight early ones fed through one buffer each; the worst port register ended 22.3 ps from the mean (sig-1's stage: 37.9 ps). Slack at the tree stage on placement parasitics: setup +5.2 ps at SS (sig-1: -38.5 ps), hold +10.2 ps at SS, +3.8 ps at FF, +2.2 ps at TT; the estimated worst clock-pin slew at TT is 33.3 ps.

Top, run flow-top-4
-------------------

The route, post-route repair, final and GDS stages of commit 051ca37 (942e3ce for the later stages, which changes only the sign-off target) on cts-top-2's tree, in the build folder, on the partition views of sig-1.

- Global routes: setup -111.5 ps, hold -106.1 ps on 1,585 endpoints (sig-1: -147.8 and -86.6 ps on 800); the worst hold endpoints were scan inputs of the store's write registers, whose leaves the pull had moved. Hold repair reached +10.0 ps in two calls with 103 buffers. Detailed routing: 0 violations, no net above M7; setup -145.2 ps and hold -13.6 ps on its own estimate.
- Post-route repair on the extracted wires: setup -155.0 ps and hold -14.2 ps at first; 1,547 cells swapped to SLVT (setup -31.5 ps); the slew repair inserted 85 buffers; setup repair stopped at -22.7 ps on the enable of ``u_sequencer.u_job_gate.u_icg``; hold repair inserted 578 buffers (2,483 endpoints) to +20.0 ps, after which setup read -21.8 ps; the repair rounds then ended at -19.9 ps on the same enable.
- Reroute and final stage: 0 router violations, no net above M7. Final timing (ps, extracted, the final stage's reports): setup -63.2 at SS in every mode but shift (+696.6), from ``u_merge.running_pair[3]_reg`` to ``u_merge.res_data[37]_reg``; hold +19.6 at SS, +2.1 at FF in func and -1.7 at FF in bist, shift, capture and tap. The worst setup path runs through ``wire15112``, a BUFx2 that the post-route slew repair (``repair_design``, commit 9b0d69c, first used here) had put on a 29.5 fF net of ``u_merge``: 147 ps of slew after routing. New nets have no extracted wires in that session, so the repair timed them as if without wire; the repair rounds had left -19.9 ps on the old wires. Commit ed6064a takes the slew repair out again.

The job gate's enable is a twelve-bit compare of ``mc_size`` and ``mc_tag`` with the current unit's, in six SLVT gates from the ports, and the gate's clock pin lies some 90 ps ahead of the mean register arrival, the depth of the tree below it. Sizing cannot mend it. Commit 5f44507 clocks such a gate later in the post-route repair, through clock buffers, as far as the paths its registers launch and its enable's hold allow; the job registers load from the writer's registers, not from the ports.

Trial eco-gate-1 (commit aec4592 and its working tree) ran that step alone on flow-top-4's routed top and its extracted wires, without the flavor swaps before it: the job gate's enable read -47.4 ps, and three buffers (61.5 ps) took it to +14.2 ps. The first two tries crashed the timer: a later search had freed the path ends of the first one (fixed by collecting the enables first). That trial read the launch slack of the gate's registers as +291.9 ps; it had found only the registers whose names have no bus brackets. Commit 2284ab2 finds them by their clock nets instead: all 138, +48.2 ps.

so-ft4: ``signoff run --only slack,clocks,electrical`` on flow-top-4 (its own build, with sig-1's partition):

- clocks: clock-pin slew 32.5 ps at TT (sig-1: 87.6 ps against 60), and port skew within 47.2 ps at every corner in func, bist, shift and tap (sig-1: 55.9 ps at SS). It still fails in capture: 65.8 ps at SS (15 of 620 port registers, ``u_bist.status_fail[14]_reg`` early) and 52.1 ps at TT (10 of 620). In capture the registers that ``rst_n`` reaches count as port registers, and the tree stage balances only those of ``mc_*`` and ``res_*`` (see cts-top-1).
- slack: setup -63.2 ps at SS, as above; hold -1.7 ps at FF on one endpoint (``u_store_bist.bist_wdata[46]_reg`` into a regfile's ``wdata_in``).
- electrical: 7 pins over the slew limit at SS, the worst 358 ps against 320; six of the seven are driven by BUFx2 buffers of the slew repair that ed6064a removes.

Flat timing on flow-top-4 (its own build, ``checks/flat_timing.py --modes func shift``):

- With the constraints that the final stage writes (commit 051ca37): setup -278.5 ps at SS in func, inside every partition, from ``u_bist.check_pattern[0]_reg`` into ``u_bist.fail[5]_reg``; read with the mode's own constraints the same path has +20.5 ps, and the worst setup is the top's -63.2 ps. The cause was not found; commit 656739f reads the mode's own constraints again.
- A trial that left port paths to sign-off (false paths from the data inputs and to the outputs) and freed ``scan_en`` in shift left 202 endpoints unconstrained in func and 32,748 in shift, so the check would not pass on them either; it was not kept. Flat timing's port reference and its shift mode stay open as in sig-1.

Partition with the reroute, trial drc-part-1 and its rebuild
------------------------------------------------------------

drc-part-1 ran the partition's post-route repair of the working tree of 051ca37 with ``eco_reroute_nets {_07607_ net6499}`` on sig-1's routed partition (its own build), then its final and GDS stages. The two nets lost their wires; the detailed router's first pass over the whole die then reported 196 violations of its own (metal spacing, end-of-line keep-out), which it mended in seven passes and 20 minutes, to 0. Wire length 396,446 um against 396,442. ``signoff run --only routing`` on it: the corner-spacing marker is gone and no other marker was found; the item fails only because its pending row had nothing left to hold (row removed, commit 950190b). The partition's timing views moved by up to 0.3 ps, so the top is rebuilt from its floorplan on them.

The partition was then rebuilt in the build folder at commit ed6064a (``make eco LEVEL=gpm_part``, 990 s) and at 656739f (final and GDS).

Partition sign-off, run so-part-fp1
-----------------------------------

``make signoff-level LEVEL=gpm_part THREADS=12 SIGNOFF_FLAGS=--record`` at commit 656739f, on the partition of the build folder (every stage up to date at that commit): **SIGNOFF PASS gpm_part, 27 checks passed** (not applicable: frozen, antenna, rebuilt, levels, goals, faults, and record, whose 14 figures the run wrote to ``runs/signoff.csv``). Setup +6.1 ps and hold +6.0 ps at the worst corner and mode, routing 6 of 6 items, DRC and LVS pass, power 52.3 mW. The check lines of its log are in ``runs/excerpts/signoff_gpm_part_fp1.txt``.

make ci passed on a clean checkout of 656739f with an empty HOME (``ci: 5 passed, 0 failed``).

Top, run flow-top-5
-------------------

The top from its floorplan on the rerouted partition, by the stage commands of commit ed6064a (``make gds LEVEL=gpm_top THREADS=12``'s own commands, run one after the other in the build folder) while the partition's post-route stage was run again beside it; the partition's DEF and timing views came out byte-identical to those the top read. Stage times (s): floorplan 13, power grid 9, placement 688, clock tree 183, route 2,722, post-route repair 2,597.

- Clock tree: setup +9.8 ps at SS, hold +10.1 ps at SS and +8.2 ps at FF on placement parasitics; worst port register 39.1 ps from the mean.
- Route: global routes at setup -203.6 ps and hold -64.3 ps; 236 hold buffers; 0 router violations, no net above M7; setup -148.1 ps, hold -41.8 ps on the router's estimate.
- Post-route repair: 2,110 cells to SLVT (setup -31.3 ps); the job gate's enable at -8.9 ps got one buffer; setup repair to +1.1 ps and 911 hold buffers to +20.0 ps, judged on the old wires; 27,491 nets routed again, 0 violations, no net above M7.
- The stage ended flagged by the stage wrapper: 137 STA-0349 warnings ("instance not found") from the late-gate step's register lookup, the bus-bracket names above. Its database was complete. Commit 2284ab2 mends the lookup; the stage was not run again with it in this pass. Because the mended lookup makes the late-gate step an input of the partition's post-route stage too, ``make`` at 2284ab2 reruns both levels' post-route stages.

Final and GDS, run b3: the final and GDS stages of commit 2284ab2 on a copy of the build folder holding flow-top-5's post-route database (stage times 862 and 27 s). Final timing (ps, extracted, the final stage's reports):

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup WNS / TNS
     - SS hold
     - FF hold
   * - func, bist
     - -41.7 / -817.5
     - +18.7
     - +3.2
   * - tap
     - -41.7 / -858.7
     - +18.7
     - +3.2
   * - capture
     - -79.1 / -4,011.6
     - +18.7
     - +3.2
   * - shift
     - +700.7
     - +18.7
     - +3.2

The routed setup moved from +1.1 ps, as the repair judged it on the old wires, to -41.7 ps after the reroute. The worst func path runs from ``mc_size[3]`` through five hold buffers into the enable of ``u_writer.u_beat_gate.u_icg``; the hold repair put those buffers on a port path that the gate's enable shares, after the late-gate step had run. Hold holds at every corner.

Trial swap-1 (not a stage): on b3's final database and its extracted wires, with the flow constraints (both test controls free), SLVT swaps of the cells on late paths took setup from -118.9 to -56.7 ps in four passes (372 cells) and then stopped: the remaining paths are SLVT already. A flavor swap after the reroute is therefore not enough alone.
