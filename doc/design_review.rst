Design review
=============

The architecture plan was reviewed before design work by reviewers who had only the requirement and the plan. Each finding below was shown with a failing case. The table gives the case, its severity, the fix that the specification now carries, and the testbench run or flow run that covers it. Runs are named by their plusargs (``test=bist`` is the run started with ``+test=bist``). Rows R15 to R19 come from a second reading of the plan and were settled in the specification before the RTL was written. Row R20 was found by the four-state simulation of the placed netlist. Rows R21 to R23 come from the same kind of reading of two later changes to the specification, the partition pin transition budget and the resets held through at-speed capture, by a reviewer who had only the requirement, the specification, the interface and the constraints.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Folding an 8-wide CU into 16-wide store rows breaks the column unskew: in an 8x8 CU, column 3 sits in banks 3, 11, 4, 12 and so on, which puts rows 0, 2, 4 and 6 in lanes 0 to 3.
     - high
     - No fold. A beat of an 8-wide CU holds two rows and is written over two cycles with ``mc_ready`` low for one. Row segments of short lines carry a sample mask.
     - ``test=shapes`` (8x8, 8x16, 8x32, 32x8 and the other shapes), ``test=directed``
   * - R2
     - With width-1 runs two lanes long, an adder tree segmented every four lanes mixes two splits (cycle 28 of a 16-lane schedule holds eight width-1 runs).
     - high
     - One split at a time, two cycles a split, with fixed lane groups: 16 lanes for h = 8, then 8, 4 and 2 lanes for h = 4, 2 and 1. No segmented tree.
     - ``test=directed`` (one case per width where only that width can win), mutant runs
   * - R3
     - At 20 or 24 lanes, split 13's width-8 work lands in its accumulator before the best search of the previous pair has read it.
     - medium
     - One accumulator update per split and line; the first line of a pair replaces. The best search takes each split's four totals as the last line forms them, so it never reads an accumulator that is being written, and the next visit may start at once.
     - ``test=workload`` and ``test=shapes`` (back-to-back pairs), the partition's assertion that no accumulator is read and written in one cycle
   * - R4
     - The edge select wraps for bands that overhang the line (a 32-sample row with the band starting at 28 reads entries 0 to 3 for 32 to 35).
     - medium
     - Prefix entries past the line end hold the line total, indices below 0 read 0, and the lane window uses a masked pre-shift.
     - ``test=directed`` (sample edges at -6, -1, 0, n - 1, n and 38 on 8, 16 and 32 sample lines)
   * - R5
     - The first segment of a 32-sample line reached the macros 7 to 8 edges after its store read, over the limit of 6.
     - medium
     - The two segments of a line are read back to back and the mid-spine register is removed: 5 edges for the last segment, 6 for the first.
     - partition assertion on write timing; latency script on the placed design
   * - R6
     - A commit by toggle alone lets software overwrite a set before the CU boundary, and either reset alone can fire a phantom commit through the toggle's parity.
     - high
     - Four-phase request and acknowledge. The ring side holds the committed set and shows a pending bit. The ``clk`` side captures only after seeing the request for three cycles.
     - ``test=ring``, ``test=resets`` (commit during a CU, second commit while pending, each reset alone swept over every cycle of the transfer)
   * - R7
     - A synchronous ``trst_n`` leaves the TAP and BIST control random at power-up with ``tck`` stopped, and BIST could start by itself.
     - high
     - Asynchronous ``trst_n`` on the TAP controller, instruction register and TAP BIST registers. A start is a toggle from Update-DR, ignored while ``rst_n`` is asserted.
     - ``test=resets`` and ``test=bist`` (``trst_n`` pulsed with ``tck`` stopped); four-state Icarus run
   * - R8
     - BIST started during traffic took the macros from a live CU and lost accepted beats, and ``rst_n`` alone could restart it.
     - high
     - BIST starts only with the engine free, after a CU that has begun has arrived. ``mc_ready`` is low throughout. BIST ends with the store empty.
     - ``test=bist`` (start while a CU is half sent; ``rst_n`` during and after BIST)
   * - R9
     - Framing CUs by beat count alone lets one reset or one malformed beat shift every later CU.
     - high
     - ``mc_first`` marks the first beat. Beats are dropped after reset until a first beat. An early first beat, a size or tag change, an excess beat or an invalid size gives an error result.
     - ``test=malformed``, ``test=resets``
   * - R10
     - BIST status reads as a pass after ``rst_n`` alone, because done stays set in ``tck`` while the fail bits clear.
     - medium
     - The TAP copies done and the fail bits once per run, and the ``clk`` side keeps them through ``rst_n`` (see R15).
     - ``test=bist_fault`` (stuck bit, then ``rst_n``, then a status read)
   * - R11
     - The partition as first drawn needs far more than 26,000 cells (a 32:1 select in every lane, hold buffers on 2,112 macro inputs).
     - high
     - One shared window select per split and the BIST multiplexer after the macro input register. Planned sizes are set from the first synthesis with each unit's share.
     - first synthesis cell count in the runs table; signoff size check
   * - R12
     - Absolute differences and a 16-entry prefix in one cycle miss 943 ps at SS by about 190 ps.
     - high
     - Carry-save prefix over two stages.
     - placed slow-corner timing of the partition, with the load path's worst path recorded
   * - R13
     - A mid-spine register doubles the broadcast over the west partitions, beyond the spine's horizontal tracks.
     - high
     - One eastbound bus launched at the spine's west end, a spine about 40 um high and a top of about 530 x 285 um.
     - global route of the top without overflow, with the congestion map
   * - R14
     - The IR split gave the top 1.6%, against about 2.2% expected from 50 um bumps fed as points.
     - medium
     - 0.4% in the partition and 2.0% at the top, with the bumps of both rails on one 50 um array and each bump fed as its pad footprint on M9.
     - signoff IR at both levels, the top's fed at its bump pads alone (open at the top: 2.19% and 2.25% at cells beside the register files on run sig-12's layout, listed in ``signoff/pending``, which the top's patch stage is to mend); the floorplan check of the bump pitch and feed; the power comparison of the BIST and search workloads
   * - R15
     - With ``tck`` paused for 20 us after a second BIST start, the synchronized done never falls, so its rising edge is never seen and the TAP keeps the first run's pass. A run aborted by ``rst_n`` also leaves the old pass, and ``rst_n`` between done and the copy clears the fail bits while the copy still happens.
     - high
     - Each start clears the TAP status and toggles a run tag. The ``clk`` side returns done with the tag and keeps done, tag and fail bits through ``rst_n``. The TAP copies on a tag match.
     - ``test=bist`` (second run with ``tck`` stopped for 20 us), ``test=bist_fault``
   * - R16
     - An early first beat while another CU is searched needs an error result with no defined time, which can overtake the searched CU's result or fall in its cycle on a port without ready, and it is open whether the first beat starts a CU.
     - high
     - The beat that breaks a CU is accepted and its error becomes a job of its own, which starts when the engine is free, with ``mc_ready`` low until then. Its result leaves 3 edges after that start, so it can never overtake or meet another result. An early first beat starts the next CU.
     - ``test=malformed``
   * - R17
     - ``rst_n`` alone after an acknowledged commit clears the staged set. The request is already low, so nothing resends it, while the ring shows the set as accepted. Leaving staging unreset instead lets a random staged flag apply a garbage set at power-up.
     - high
     - The ring node keeps the committed set. After every ``rst_n`` the ``clk`` side asks for it and the node resends it through the handshake, with ``mc_ready`` low until it is applied.
     - ``test=ring`` (``rst_n`` alone after an acknowledged commit), ``test=resets``
   * - R18
     - March C- with whole-word writes cannot see a store field write mask stuck at enabled, which in use lets each candidate beat overwrite the source field.
     - high
     - A masked-write element in the store's March engine: each field is written alone and the whole word is read back.
     - ``test=bist_mask`` (write-mask bit stuck enabled)
   * - R19
     - The plan's weight ramp from 0 to 8 has no integer definition. For h = 1 the two readings (0 and 8, or 2 and 6) give band costs of 400 and 0 for the same samples, so the chosen mode differs from what the encoder reconstructs.
     - medium
     - The specification gives integer weights at the sample centres in 1/32 (8 and 24 for h = 1), the rounding of the blend, and a boundary rounded to the sample edge independent of the fraction of the crossing.
     - reference model self-check (the h = 1 case), ``test=directed``
   * - R20
     - With both resets at their minimum lengths, ``rst_n`` ends after 8 ``clk`` cycles, before the ring reset has cleared ``cfg_req`` at the third ``ring_clk`` edge. A request flop that powers up high is then captured as a commit of unknown pairs, ``cfg_need`` falls, and the reset set is never sent.
     - high
     - The ``clk`` side watches ``ring_rst_n`` through its own two-stage synchronizer and takes no request while it is asserted. The ring reset's minimum of 4 ``ring_clk`` cycles outlasts the 3 edges that it needs to clear the request.
     - ``test=resets`` (both resets at minimum length while a commit request is high), four-state simulation of the placed netlists (``checks/four_state.sh``); both fail without the fix
   * - R21
     - The partition's constraints set the 150 ps pin transition budget for minimum analysis too, so its own hold analysis takes every input at the slowest edge. A pin within 50 um of its repeater sees about 73 ps at SS (sig-5), and its input path is then about 20 ps shorter than that analysis takes.
     - high
     - The partition's views write every hold check at an ideal edge, so the top's timing and flat timing take each input at its fastest edge. The partition's implementation constraints now take an ideal edge for hold as well (the partition of run flow-part-3 was built before that).
     - top sign-off hold at SS and FF on the views; flat timing at FF (``checks/flat_timing.py``)
   * - R22
     - The views are written with an ideal edge at the partition's clock pin, while the top's tree delivers a real one. The partition's clock root then runs later than the views say, which makes the top's own hold checks into the partition optimistic by about a quarter of that edge.
     - medium
     - No change to the views yet. Flat timing times the real clock edge with both levels' parasitics and must pass, and the clock-pin slew limit keeps the edge under 60 ps at TT.
     - flat timing at SS and FF; sign-off's clock-pin slew check at the top
   * - R23
     - With the resets held inactive through at-speed capture, a reset asserted in a capture cycle at the shift clock might be timed in no mode, and a tester could change a reset, ``scan_en`` or ``trst_n`` where no check covers it.
     - medium
     - The shift mode times every path from both resets into D as well as SI, because the scan flip-flops' checks on D do not depend on ``scan_en`` (sig-5: ``rst_n`` into ``u_merge.res_data[45]_reg/D`` with 8.15 ns to spare). The integration notes give the test procedure: resets held through at-speed capture, ``trst_n`` low, one of the two scanned clocks per capture, and the ``scan_en`` settle time. The flow constraints still time the bypass at speed, which only over-constrains the implementation.
     - sign-off shift mode; the test procedure in the integration notes
