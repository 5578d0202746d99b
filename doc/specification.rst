Naastra-GPM specification
=========================

Naastra-GPM is the geometric-partition blending-width search unit of one encoder core. For each CU of up to 32x32 10-bit luma samples it scores up to 20 ordered pairs of five motion-compensated candidates against the source, over 64 straight-boundary splits and four blending widths, and sends the cheapest choice east as one 64-bit result. Outside the blending band the cost of a line comes from prefix sums of absolute differences, so only the band samples are blended, and they are blended again for each width. The block is built in ASAP7 for 943 ps (1.06 GHz) at the SS corner (0.63 V, 100 C).

What you can see at the ports, the algorithm, the result format and the exact latency are given in the Naastra-GPM interface document. This document describes how the block is built and why its sizes and margins are what they are.

Structure
---------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
   * - top
     - ``gpm_top``
     - writer, store (16 ``fakeregfile_128x64``), pair reader, sequencer, broadcast spine, merge, ring node and configuration crossing, TAP, BIST control and the store's March engine
   * - partition
     - ``gpm_part``
     - load path, geometry, window select, 16 blend lanes, edge unit, 64 accumulators, best search, 8 ``fakeram7_64x256`` and their March engine

``gpm_part`` is hardened once and placed four times (``u_part0`` to ``u_part3``). Its behavior follows from the strapped input ``part_id``. Partitions 0 and 1 take rows and partitions 2 and 3 take columns, each with four boundary directions at four offsets.

Data flow
---------

The writer takes 160-bit beats from motion compensation, frames them into CUs by counting, and writes them into the store. Each store word holds one sample position of all six arrays (source and candidates C0 to C4) in six 10-bit fields. Position (r, c) lives in bank (r + c) mod 16, so any 16-sample row or column segment touches each bank once and is unskewed by a 16-way rotation. A beat of a 16 or 32 wide CU writes 16 banks at once under a field mask. An 8-wide beat holds two rows whose banks overlap, so it is written over two cycles.

When a CU's final beat is accepted, the sequencer starts its job. For each configured pair the pair reader reads every row segment and every column segment of the CU once, unskews the 16 banks' words, keeps the source, P0 and P1 fields, and launches the 480-bit segment from a register at the west end of the spine. The spine runs east past all four partitions in one cycle, and each partition takes the segments of its kind.

A partition turns each line into two 1,024-bit words. The line word holds, for each of the line's 32 samples, the differences P0 - source and P1 - P0 (11 bits each), which are all that a lane needs. The prefix word holds 32 inclusive prefix sums of ``|source - P0|`` and of ``|source - P1|``, built in carry-save form over two pipeline stages, with entries past the line end holding the line total. Each group of four macros keeps two pair slots of 32 lines, so the next pair is loaded while the current one is visited.

A visit reads each line's two words once into registers and takes the 16 splits in turn, two cycles each. For each split the geometry unit gives the sample edge b of the boundary on that line, a five-level window select cuts the 16 samples around b, and the 16 lanes blend the width-8 band in the first cycle and the width-4, width-2 and width-1 bands in the second. Each lane's weight is a constant, so a blend is a few shifts and adds. Fixed adder trees give one band sum per width. The edge unit reads the prefix entries at the band edges and adds the cost outside the band. Each of the 64 accumulators (16 splits, 4 widths) is updated once per line, and the first line of a pair replaces instead of adding. During the last line the best search compares each split's four totals as they are formed, so no accumulator is ever read and written in the same cycle, and a timer loads the partition's result register at a fixed count after the visit.

The merge compares the four partitions' results, keeps the CU's running best over its pairs and, after the last pair, sends the result east.

Cycle budget
------------

A visit takes 32 cycles per line for the longest line count, 32 max(W, H) cycles, whatever the partition's own line count. The load of pair 0 takes at most 128 reads for a 32x32 CU, with up to two skipped read slots in every 32 cycles (see Partition macros), so it ends within 142 cycles and the first visit starts at a fixed 160 cycles. The partition's best search and its pipeline take 40 cycles after the visit, and the merge 4 more. The latency is therefore

.. code-block:: text

   D(W, H, N) = 160 + 32 N max(W, H) + 44

and a 32x32 CU with N = 20 pairs takes 1,034.2 cycles a pair, below the limit of 1,100. The sustained workload measures this figure as ``pair_cycles``.

The lane count stays 16. The widest band (h = 8) fills 16 lanes in one cycle, and the three narrower bands together fill 14 in the second. With 12 lanes a split needs three cycles (1,536 cycles a pair, over the limit). With 20 or 24 lanes both cycles leave lanes idle without saving one.

Two latencies are fixed by this schedule. From the store's capture of a read address to the partitions' capture of the write is 5 edges for the last segment of a line and 6 for the first, which waits in a register for the second. From a partition's result register to ``res_valid`` is 4 edges (spine register, 4-way compare, CU compare, output register), against a limit of 5.

Partition macros
~~~~~~~~~~~~~~~~

The line and prefix macros are single-port. A visit reads them at a fixed phase, once every 32 cycles. The pair reader never launches the last segment of a line whose write would fall on that phase, so loads and visits never meet on a macro port. The two segments of a line are launched back to back, so in the worst case two read slots in 32 are skipped.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 0.943 ns (10 ns in scan shift)
     - store, engine, partitions, merge, BIST engines
   * - ``ring_clk``
     - 5 ns (10 ns in scan shift)
     - ring node and committed configuration
   * - ``tck``
     - 20 ns
     - TAP

The three clocks are asynchronous. Every crossing is a two-stage synchronizer on a single bit, with multi-bit data held stable by its protocol:

* the configuration commit, a four-phase request and acknowledge from ``ring_clk`` to ``clk``, whose 125-bit set is captured only after the request has been seen high for three cycles;
* the BIST start, a run tag toggled by Update-DR in ``tck``;
* the BIST status, done with the run's tag and 48 fail bits, copied into ``tck`` once per run on a tag match.

``rst_n`` and ``ring_rst_n`` are synchronized in their own domains and applied synchronously, because no ASAP7 scan flip-flop has an asynchronous reset. In test mode the synchronizers are bypassed from the port. The TAP is not scanned, so ``trst_n`` resets its controller, instruction register and BIST registers asynchronously, as IEEE 1149.1 requires with ``tck`` stopped.

Five modes are timed. ``func`` and ``bist`` run at 943 ps with the macros' inputs taken from the functional registers or from the March engines. ``shift`` runs both scanned domains at 10 ns. ``capture`` runs the functional clock at speed with test mode set. ``tap`` times the TAP's ports at 45% of the TCK period.

The tester holds ``rst_n`` and ``ring_rst_n`` inactive (high) through every at-speed capture cycle, and the capture constraints fix both at 1. The reset paths are tested instead by a capture cycle at the shift clock (10 ns) with the reset asserted, in which each reset acts through the synchronizer bypass. The shift mode times those paths from the ports, at 10% of the period for the tester's edge, into the functional inputs as well as the scan inputs, because the scan flip-flops' setup and hold checks on D do not depend on ``scan_en``. In run sig-5 the latest of them, from ``rst_n`` into ``u_part3``, arrived 2.38 ns after the clock edge with 8.15 ns to spare at SS. The 620 registers that ``rst_n`` reaches therefore need no balancing against the port registers of ``mc_*`` and ``res_*``, which an at-speed reset would have required.

Clock tree
~~~~~~~~~~

Every ``clk`` register, clock gate and macro is balanced against the mean register arrival, because the port budgets count from it. The partition's clock pin reaches its registers through the partition's own tree, whose latency (about 430 ps at SS) the partition view carries, so the top tree delays its own registers to match and reaches them some 900 ps after the clock port at SS (run sig-6, tree stage).

ASAP7's wires are resistive (about 19 ohm per um on M5), so the wire delay of a clock net grows with the square of its length, and a placement estimate misjudges it once the route departs from the shortest tree. In run flow-top-6 one store clock net of 17 loads over 65 x 78 um read 58 ps of wire delay at SS on the placement estimate and 173 ps on the global routes. The top therefore keeps clock wires short, so that the estimate the tree is balanced on stays close to the routes:

* clock nets start on M5, above the regfiles' obstructions on M1 to M4, instead of going round them;
* a clock net longer than 100 um gets a repeater.

In run sig-6 hold on the global routes then read -28.4 ps before the route stage's repair, against -198.8 ps in run flow-top-6.

Inside the partition the registers without a clock gate hang on one tree, which the tree builder feeds through a chain of delay buffers to balance it against the gated branches. Most of the partition's port registers are on that tree, and they must lie within 5% of the period of the mean arrival. The tree stage therefore moves that tree's root up the chain, one delay buffer at a time, while its registers lie more than 12 ps after the mean on average. In run sig-6, without this step, they lay 38 ps after it and the port registers up to 62.6 ps.

Each partition chain ends on a lockup latch that drives ``scan_out``, so the latch is a port register as well. The tree stage clocks it from the input of the clock gate that clocks its chain's last flip-flop, which puts it on the free register tree. In shift the gates pass every edge, so the latch still opens on the falling edge after that flip-flop has shifted. Clocked behind the gate, as in run sig-7, the latch of chain 6 lay 59.6 ps after the mean at SS, on the ``u_ram0.data_clk`` tree.

After the reroute the post-route repair swaps clock buffers for other threshold flavors of the same layout, so no wire changes. A port register more than a target distance from the mean (44 ps in the partition, 42 ps at the top) takes a faster buffer above it if it is late and a slower one if it is early. A path that still misses setup then takes a slower buffer above its capture clock pin or a faster one above its launch clock pin, where the registers on the other side have slack to spare. At the top this includes the partition clock pins and the broadcast registers, which launch some 190 ps after the partition input registers capture at SS. Each swap is kept only if it helps and leaves setup, hold, slew and port skew within their floors. Data cells on the hold paths that the swaps shorten then take slower flavors.

The tree builder may hang a register on a branch net, which drives leaf buffers over a longer span and carries a slower edge than a leaf: on run sig-12's layout ``u_rst_sync.u_sync.q_reg`` hung on a 75 um branch and its clock pin read 99.7 ps of slew at TT against 60. The top's patch stage feeds every register whose clock net also drives clock buffers and spans more than the tree's 50 um cluster diameter through a small buffer of its own beside it, which adds some 10 ps of clock delay where a leaf buffer's net would add about 29 ps at FF.

Memories, BIST and test
-----------------------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
     - organization
   * - ``fakeregfile_128x64`` (two-clock, 1R1W)
     - 16
     - store
     - word {buffer, r, c[4]}, six 10-bit fields, bit write mask
   * - ``fakeram7_64x256`` (single-port)
     - 4 per partition
     - line words
     - 2 pair slots x 32 lines, 960 of 1,024 bits
   * - ``fakeram7_64x256``
     - 4 per partition
     - prefix words
     - 2 pair slots x 32 lines, 2 x 32 x 16 bits

Each macro sits behind a wrapper whose input register feeds the macro through the BIST multiplexer. In a two-segment line the first segment waits in the input registers of its macros until the second arrives. The multiplexer sits after the register, where the path has several hundred picoseconds of setup slack, so test logic costs no functional setup and supplies part of the macros' 50 ps hold.

Each partition and the top own a March engine with one comparator per macro. All 48 macros are tested at once. March C- over three backgrounds is 30 operations per word, 1,920 cycles for a 64-word macro and 3,840 for a 128-word bank. The store's masked-write element adds 12 operations per word, 1,536 cycles, so the top's engine sets the test time at about 5,400 cycles, well below the limit of 20,000.

Full scan covers the ``clk`` and ``ring_clk`` domains. Chains hold about 1,000 flip-flops each, are ordered by placement and balanced within 5% of the longest, with a lockup latch (``DLLx1``) wherever a chain changes domain or enters or leaves a partition. Each partition has 9 chains of about 830 flip-flops, each leaving through a lockup latch, and the top adds 3 chains of its own, so the top has 39 scan inputs and outputs and its longest chain is 858 flip-flops. With 8 partition chains the top's own chains would come out 8% shorter than the partition chains, outside the balance limit. The flow writes the chain description (chain, domain, length, ports, lockups and order) to ``scan_chains.txt`` with each level's build. Clock gates are ICG cells behind a wrapper, with their test enable on ``scan_en``.

Floorplan
---------

The partition is a rectangle of about 230 x 120 um. Its eight macros (33.25 x 46.8 um, pins on one short side on M4) stand in four columns of two. The line macros face a logic column holding the line register, window select and lanes, and the prefix macros face a second column holding the load path, edge unit and accumulators. Every port lies on the spine edge, with the broadcast and result pins over the two logic columns. The macros take 12,448 um2. The standard-cell area comes from synthesis and is placed at 52% utilization of the area left by the macros, which sets the partition's final size.

The top is about 530 x 285 um (1.9:1), long side west to east. The store's 16 regfiles (8.36 x 33.6 um) stand on the west in four columns of four, pins facing the writer and pair reader, between the west pins and the spine's mouth. The four partitions stand in two rows with a spine about 40 um high between them, and the lower row is mirrored so that every partition's pin edge faces the spine. The spine carries the eastbound broadcast, the sequencer signals and the result path and ends in the merge at the middle of the east edge. Channels between partitions are plain and at most 10 um wide. The ring, TAP, scan and clock pins on the north edge reach the spine over the upper partitions on M7. The strip between the upper partitions and the north edge (1.08 um) is no wider than the partitions' halo, so it holds no rows: the buffers of those ports stand in the spine, and the tester's driver drives the 110 um of M7 down to them. The router may instead take such a net down a channel between partitions on M3 to M5, whose resistance slows the edge at the buffer: on run sig-12's layout ``scan_in[10]`` ran 109 um of M5 there and its buffer's input read 328.4 ps at SS against 320. The top's patch stage routes every such net again on M6 and M7, with stacked vias down to its pins.

Partition boundary
------------------

Each partition input gets half of the clock period outside and half inside (471 ps each at SS). The top launches the broadcast, sequencer and BIST start from registers at the west end of the spine, and its repeaters carry them up to 450 um east in one cycle.

The edge at a partition pin depends on how far the last repeater stands from it, and the partition's input paths slow down with that edge, so both levels work to one pin transition budget of 150 ps at every corner. In run sig-5, whose top had no such limit, partition pins within 50 um of their driver saw a median edge of 73 ps at SS, pins 50 to 100 um away 110 ps and pins 100 to 150 um away 269 ps. With 150 ps the top's repair must therefore keep a repeater within about 100 um of every partition pin, which the spine's repeaters already nearly do. Inside the partition a 150 ps edge costs about 40 ps on the input paths against an ideal edge (the setup checks of the partition's slow view at both edges), which the inside half of the period absorbs.

The partition's implementation constraints close every input but the clock against the budget for setup and against an ideal edge for hold, while its mode constraints keep a BUFx2 driver on every input, as sign-off's constraint check requires. Its views are timing models with scalar checks, so each input pin's setup check is written at the budget and its hold check at an ideal edge, which bounds both for every edge up to the budget, and each input pin carries the budget as its ``max_transition``. The top's repair and sign-off then hold every partition pin to it. The clock pin is left out, because the top's clock tree holds it to the clock-pin slew limit.

The views carry no on-chip variation. ``write_timing_model`` leaves the derates out, so an input pin's setup and hold checks come from the data and clock paths without derates. On run sig-8's partition, ``bc_data[312]`` reads -64.2 ps of setup in the slow view, the same as an analysis without derates, and -35.7 ps with the 5% derates at the 150 ps edge. The real edges are faster than the budget, which gives back part of this, and the flat analysis of run sig-8 read that path 8.9 ps worse than the top's analysis on the view. The top's post-route repair therefore times the partition clock pins with 10 ps more setup uncertainty, which its mode constraints and sign-off leave out, and the flat analysis across the hierarchy checks the result (run sig-10: +5.4 ps of setup at SS). The earlier stages leave the guard out, because through placement it moved the tree's writer leaves 43 ps later in a first build of run sig-9. The hold checks at the pins are optimistic in the same way, and the flat analysis checks them too (run sig-8: +8.1 ps at FF).

Power grid
----------

Partitions route signals on M1 to M6 and bring their supplies out as M6 straps. The top routes signals on M1 to M7 and carries only supply on M8 and M9. The bumps of both rails stand on one array at 50 um pitch, ``VDD`` and ``VSS`` alternating in both directions, so each rail has a bump every 70.7 um on the diagonal. Each bump is a 16 um pad on the M9 straps of its rail and feeds them over its whole footprint. The requirement allows a static drop of 3% per rail at 1.25 times the heavier of the search and BIST workloads, which is 2.4% at signed-off power. It is split as 0.4% in the partition and 2.0% at the top, because the drops of the two levels add.

The current spreads from the bumps on M8 and M9, so both take straps of 1.92 um at a 5.92 um pitch, the widest that the deck allows (2.0 um) less a margin, at its wide-metal spacing, and the core's M7 straps stand every 5.4 um. The 16 register files draw about a third of the top's current in a sixteenth of its area, so their macro grid adds M5 straps of 0.408 um and M7 straps of 0.544 um every 2.16 um over each macro, and the current reaches the M4 pins through many V4 cuts. M6 keeps the core's pitch there, because it is the only horizontal layer open to signals over the register files, whose obstruction covers M1 to M4.

The core's M5 straps stand every 5.4 um, so a rail fed from both sides carries no cell more than 2.7 um from a strap. Where a register file's halo cuts the rows, the rail between the halo and the last strap before it is fed from that strap alone, up to 4.6 um long beside the second column. Clock buffers draw the largest currents of the core, and on run sig-12's layout those at the halo ends of these stubs read up to 2.25% of drop against 2.0%, which the top's sign-off misses (``signoff/pending``). The top's build therefore ends its routing with a patch stage, after the post-route repair, and the top's final stage reads the patched database (``6_patch.odb``; the partition's final stage reads ``6_eco.odb``). The stage moves every clock cell that stands more than 2.7 um from its strap in such a stub onto the strap, with the rest of the layout fixed. The moved cells' nets keep their global routes, extended to the pins' new places, so that the clock tree keeps the shape that its balance was timed on, and flavor swaps on the extracted wires mend setup, slew and hold. In trial run sig-13 an earlier version of the stage, which routed those nets globally again, took the drop to 1.90% (``VDD``) and 1.78% (``VSS``), but the new route of one shared clock net left 36 hold misses at FF (runs/fifteenth_pass.rst). No layout of the present stage has a sign-off verdict yet (runs/sixteenth_pass.rst).

Sizes
-----

The plan counted about 32,000 cells for the partition and 17,000 for the top, against the requirement's estimate of 26,000 and 15,000. The first synthesis sets the planned sizes, and the runs table records each unit's share.

RTL freeze
----------

The RTL is frozen at commit 06d2fe6, after the coverage, mutant and four-state runs and the placed timing with scan. From there on, an RTL change needs a reason from a report, a review finding or a failing test, and its commit names that reason. Coverage of lines and branches is part of continuous integration from the freeze on.
