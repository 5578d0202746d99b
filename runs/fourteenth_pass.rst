Fourteenth pass: the top's bumps on one 50 um array, and its drop signed off at them
====================================================================================

The fault
---------

The requirement asks for power bumps at 50 um pitch and a static drop of at most 3% per rail at 1.25 times the heavier workload. Release 1.0 (commit fc0e067) met neither as the sign-off saw it:

- The bump script put each rail on its own 50 um grid and shifted the ``VSS`` grid by 25 um in x and y, so that every ``VDD`` pad stood 35.36 um from its ``VSS`` neighbours: 60 ``VDD`` and 55 ``VSS`` pads on the 573.04 x 259.24 um top.
- The top's sign-off configuration gave the ``ir`` check no sources, so the check fed each rail over all 171 of its M9 pin shapes, which the power grid stage makes of the M9 straps. Run sig-11's 1.82% (``VDD``) and 1.74% (``VSS``) therefore held every M9 strap at the supply, and the bump map reached only ``make figures``.

The mend
--------

Commit 3bc4ec2 puts both rails on one array at 50 um pitch, ``VDD`` and ``VSS`` alternating in x and y: 12 x 5 pads of 16 um, 30 a rail. The array is moved 1.96 um in x from the centre so that every pad covers two or three M9 straps of its own rail. Each strap under a pad is fed at one point a micron along the pad, 1,344 points for ``VDD`` and 1,376 for ``VSS``. The power grid stage writes this map and fails when it differs from ``signoff/gpm_top.bumps.toml``, which the top's sign-off configuration includes as its ``power.sources``.

The same commit gives the project's floorplan check (``flow/check_floorplan.py --bumps``, run by ``make ci`` and by the top's chain check) four tests: the top's configuration feeds ``VDD`` and ``VSS`` at bump sources alone, no two pads stand closer than 50 um, every feed point lies under a pad of its rail, and every pad is fed. It failed on the configuration of commit fc0e067 ("feeds VDD and VSS without bump sources") and on the former array ("closest pads 35.36 um apart").

The grid
--------

Fed at 30 bumps a rail, 70.7 um apart on the diagonal, the release grid could not meet the top's 2.0%. Its M8 and M9 straps (1.6 um every 10 um) and the register files' M4 pins, reached only through the core's M5 straps, were the two bottlenecks. The grid was chosen on an exploration model (``flow/explore/ir_model``, commit 4ee417f): the power grid stage's database of one net written as a resistive network by ``write_pg_spice``, the sign-off powers placed by hand (52.3 mW on each partition's M6 nodes, 7.09 mW on each register file's M4 nodes, 11.9 mW on the M1 rails outside the macros) and solved in ngspice. It is no sign-off figure. On the release grid fed over all of M9 it read 2.07% where sign-off read 1.82% (sig-11), so it errs by about 12% on the safe side. The worst node lay at a register file in every variant.

.. list-table:: Exploration model of the top's ``VDD`` grid (working trees of this pass before commit 6f64dee), worst drop at the bumps
   :header-rows: 1

   * - variant
     - grid against the release grid
     - fed over all of M9
     - fed at the bumps
   * - ir-model-A
     - release grid
     - 2.07%
     - 5.14%
   * - ir-model-E
     - M8 and M9 straps 1.92 um every 5.92 um (all later variants)
     - 1.82%
     - 3.29%
   * - ir-model-C
     - store M5 straps 0.216 um every 2.16 um
     - 1.24%
     - 2.83%
   * - ir-model-D
     - C with store M6 every 2.7 um and store M7 0.544 um every 2.7 um
     - 0.35%
     - 2.01%
   * - ir-model-I
     - D with store M7 every 2.16 um (commit 3bc4ec2)
     - 0.23%
     - 1.86%
   * - ir-model-K
     - I without store M6
     - 0.44%
     - 2.03%
   * - ir-model-K2
     - K with store M5 0.408 um wide
     - 0.30%
     - 1.89%
   * - ir-model-N2
     - K2 without store M7, core M7 every 5.4 um
     - 0.55%
     - 2.01%
   * - ir-model-M
     - K2 with core M7 every 5.4 um (commit 6f64dee)
     - 0.30%
     - 1.82% (``VSS`` 1.86%)

The variants before ir-model-I fed each strap under a pad at 4 points and the later ones at 16; the map of the closing run feeds one point a micron, and on it ir-model-M reads the same 1.82%. Fed over all of M9, the store's straps take the drop from 1.82% to 0.30%, and the rest at the bumps is the spread of the current on M7 to M9 from bumps 70.7 um apart.

Wide straps over the register files take routing from the nets that cross them, where M1 to M4 are obstructed and only M5 and M7 (vertical) and M6 (horizontal) are open. Trial placements of the top on the placed partition's views (``PART_VIEWS_FROM=abstract``, 6 threads) gave a global-route overflow estimate of 1 for the release grid (place-bump-1), 40 for ir-model-I (place-bump-2) and 87 for ir-model-M (place-bump-3) (38 on M4, 49 on M6). The overflow lay in rows across the middle pair of register-file columns (x = 28.9 to 45.6 um) at y = 89.5, 157.9 and 162.5 um, gcells where an M6 strap pair leaves 2 to 6 tracks. Commit 6f64dee left the store's own M6 straps out, so that M6 keeps the core's pitch over the register files, and the closing run was started on it. Its placement on the routed partition's views gave no overflow.

Run sig-12
----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in the working checkout from 15:21 to 20:10 (4 h 49 min), with status 1 because the top failed, with the flow, constraints and sign-off configuration of commit 6f64dee; the commits after it change no stage input. It was not a clean clone. The machine had been replaced before this pass, so its build folder started empty: the partition was built to GDS earlier in the pass in the same checkout (``make gds chains LEVEL=gpm_part THREADS=8``, done at 09:32), and sig-12 found its stages up to date but the power grid stage, which reran on the change of ``pdn.tcl`` and wrote a database that left the partition's placement stage up to date. The top was built from synthesis.

.. list-table:: Stage times of sig-12, seconds
   :header-rows: 1

   * - level
     - synthesis
     - placement
     - tree
     - route
     - post-route repair
     - final
   * - gpm_part (earlier in the pass)
     - 50
     - 253
     - 305
     - 2,392
     - 2,959
     - 509
   * - gpm_top
     - 28
     - 688
     - 266
     - 4,183
     - 5,615
     - 1,059

Partition. Sign-off passed with the figures of sig-11, which ``--record`` wrote again unchanged (runs/excerpts/signoff_gpm_part_sig12.txt)::

    ir drop/VDD 0.276 % (at most 0.4), 1.93 mV at clkbuf_1_1_0_clk_regs (153.468, 57.51)
    ir drop/VSS 0.21029 % (at most 0.4), 1.47 mV at clkbuf_2_1_0_clk_regs (67.608, 57.24)
    SIGNOFF PASS gpm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top. The placement on the routed partition's views read +46.1 ps and a global-route overflow estimate of 0 (the trials on the placed partition's views: 87). The route stage's global route had no overflow, and detailed routing converged (8,581 violations after the first pass, then 952, 651, 18 and 0), with no net above M7. The repair on the extracted wires swapped 1,909 cells to SLVT and left setup at -17.0 ps (sig-9: -8.0 ps), on ``u_sequencer.seq_next_pair[3]_reg``. After the reroute (0 violations) the post-route session, with its 10 ps guard on the partition clock pins, swapped 82 cells and three clock buffers and ended at -0.6 ps of setup and +4.4 ps of hold. The final stage read::

    final func slow: worst slack max 9.4, tns max 0.0, worst slack min 28.0, tns min 0.0
    final func fast: worst slack max 219.1, tns max 0.0, worst slack min 12.1, tns min 0.0
    final shift fast: worst slack max 733.3, tns max 0.0, worst slack min 6.8, tns min 0.0

Sign-off of the top gave SIGNOFF FAIL with 26 checks passed (runs/excerpts/signoff_gpm_top_sig12.txt)::

    FAIL  ir           0 of 2 items passed, 1613 s
            fail drop/VDD: 2.1873 % (at most 2), 15.3 mV at clkbuf_macro_27 (27.216, 193.05)
            fail drop/VSS: 2.2457 % (at most 2), 15.7 mV at clkbuf_macro_22 (27.216, 125.82)
            note: static, with ideal supplies: VDD at the 1344 points of power.sources; VSS at the 1376 points of power.sources
    FAIL  electrical   26 of 31 items passed, 1746 s
            fail slew/func/SS: 1 pins over; worst input354/A 0.3284 ns (at most 0.32)
    FAIL  clocks       50 of 55 items passed, 2202 s
            fail slew/func/TT: 99.702 ps (at most 60), u_rst_sync.u_sync.q_reg/CLK; 1 of 2705 pins over
    slack setup/func/SS 0.009447 ns (at least 0), u_spine.bc_data[435]_reg/QN to u_part3/bc_data[435]
    slack hold/func/FF 0.01213 ns (at least 0), mc_data[3] to u_writer.beat_data[3]_reg/D
    power total 333.6 mW on the run test=bist, mode bist, corner TT
    SIGNOFF FAIL gpm_top (not signed off): 26 passed; failed: ir, clocks, electrical

The drop. In the sign-off's voltage map the register files read at most 11.35 mV (1.62%) and the partitions 5.22 mV (``VDD``) and 6.87 mV (``VSS``). Only 24 of 1,205,886 cell supply pins on ``VDD`` lie above 2.0%, in three spots next to the register-file columns: ``clkbuf_macro_26`` and ``clkbuf_macro_27`` at (27.2, 193.1) um, ``clkbuf_leaf_11_clk`` at (26.9, 82.9) um and the cells at (47.2, 134.7) um. Each spot lies in the strip between the core's last M5 strap and a column's halo (at x = 23.1 and 50.1 um the nearest ``VDD`` straps, 3 to 4 um away); the store grid joins the macros' M4 pins and the layers above them, not the cell rails, so the rails of these cells reach M5 over 3 to 4 um of M1 and M2. The model, which spreads the top's cell power evenly over the M1 rails, saw none of this and read 1.82% at the register files, where sign-off reads 1.61%; its bump-fed figure was therefore no bound for the cells. Fed over all of M9 it had erred on the safe side.

The two slews. ``input354``, the buffer of ``scan_in[10]``, stands in the spine at (323.2, 147.7) um from the placement on, 111 um below its pin on the north edge. Its x is its pin's, as the placement's port-buffer step sets it, so it was moved in y after that step, which points to the legalizer; it was not traced further. ``u_rst_sync.u_sync.q_reg`` hangs on the branch net driven by ``wire13032``, whose other six loads are leaf buffers, 75 um from it. Neither was seen in sig-11.

The four items stand in signoff/pending with these causes, and the same layout, judged again with them (``signoff run -j 8 signoff/gpm_top.toml -D build=build --out build/signoff_gpm_top_open``), gave::

    SIGNOFF OPEN gpm_top (not signed off): 27 passed; open: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Its record check passed (17 of 17 items) against runs/signoff.csv as the first sign-off of sig-12 wrote it.

The top's checks beside the sign-off all passed (runs/excerpts/checks_gpm_top_sig12.txt)::

    PASS netlist_share gpm_top: SLVT 13.0 %, utilization 9.9 %
    PASS four_state rtl: 35844 checks, no control output unknown after reset
    PASS chains gpm_top: 39 chains balanced, locked and as described
    PASS four_state netlist: 124836 checks, no control output unknown after reset
    PASS latency rtl: store read to line write at most 6 edges (limit 6), result at most 4 edges (limit 5)
    PASS scan_sim gpm_top: 39 chains, 12728 bits checked
    PASS latency netlist: store read to line write at most 6 edges (limit 6), result at most 4 edges (limit 5)
    PASS netlist_bist gpm_top: 5 of 5 runs passed, cycles from start to done: clean 6012, ram_stuck 6012, regfile_stuck 6012, mask_low 6012, mask_high 6012 (limit 20000)
    PASS flat_timing gpm_top: 5 modes at slow and fast, worst setup 5.2 ps, worst hold 6.8 ps
    PASS netlist_capture gpm_top: 39 chains of 829 to 858 flops, 32434 flops loaded, 8018 changed by the capture, 32434 of 32434 unloaded bits as the reference
    PASS power_case: heavier is workload for gpm_part and march for gpm_top, 61.86 mW in all

With the top's drop at the partitions added to the partition's own, a partition cell loses at most 7.15 mV (1.02%) on ``VDD`` and 8.34 mV (1.19%) on ``VSS``; at 1.25 times the heavier workload, the worst pin of the block reads 2.81% (``VSS``, at the top's cells), within the requirement's 3%.

The integration notes' figures come from this build through ``make figures LEVEL=gpm_top`` (commit 1bd02be and later), among them the margins that the timing views leave out: the largest is 57.9 ps of setup at SS on ``mc_first`` and 32.8 ps of hold at FF on ``mc_data[7]``.

Hand-off
--------

``make handoff LEVEL=gpm_part THREADS=8`` and ``make handoff LEVEL=gpm_top THREADS=8`` ran on sig-12's build after the top's first sign-off, with every stage up to date::

    PASS handoff gpm_part: 14 views in build/handoff/gpm_part, each read back, in 48 s
    handoff gpm_top: gds read back, gpm_top.gds read, 218 cells, top cells gpm_top; instances of gpm_part: u_part0 u_part1 u_part2 u_part3; 172 cells of the partition tree compared with 6_final.gds, 0 differ
    PASS handoff gpm_top: 15 views in build/handoff/gpm_top, each read back, in 43 s

The manifests name commit 1bd02be with uncommitted changes in the documents, the run records and signoff/pending, and every stage's sources matching the checkout.

What was not run
----------------

No ECO was made for the four pending items; a core M5 strap at each halo edge of the store (or a keep-out for cells between the last core strap and the halo), the port buffer of ``scan_in[10]`` at its pin and a leaf buffer for ``u_rst_sync.u_sync.q_reg`` are the next changes. ``signoff run --release`` was not run.
