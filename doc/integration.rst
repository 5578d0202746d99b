Integration notes
=================

Naastra-GPM is delivered as one hard block, ``gpm_top``, which holds the store's 16 register files and four placed copies of the hardened partition ``gpm_part``. You place the block in the encoder core between motion compensation and mode decision, feed it one supply pair through bumps on M9, and test it through full scan and a March BIST that you start through the TAP. The ports, registers and timing that you see are defined in the Naastra-GPM interface document, and the build in the Naastra-GPM specification. Every figure below comes from run sig-12, whose top is the layout with the bumps described under Power, unless another run is named. The top's build now ends its routing with a patch stage that moves clock cells near the register files, feeds registers on long branch nets of the clock tree through buffers of their own and reroutes north port nets on M7; no layout of it has a sign-off verdict yet, so these figures are those of the layout before it. Figures of the partition alone name run sig-11, whose partition sig-12 built again from the same flow and inputs, with the same sign-off figures.

Outline and pins
----------------

The top is a rectangle of 573.04 x 259.24 um (run sig-12), long side west to east. Motion compensation abuts the west edge and mode decision lies east. The block routes signals on M1 to M7 and brings its supplies out on M8 and M9.

.. list-table:: Pins of gpm_top (sig-12), positions of the pin centres along the edge in um
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
     - position
   * - west
     - M4
     - ``mc_data``, ``mc_first``, ``mc_ready``, ``mc_size``, ``mc_tag``, ``mc_valid``
     - 60.9 to 194.5 from the south end
   * - east
     - M4
     - ``res_data``, ``res_valid``
     - 110.5 to 147.7 from the south end
   * - north
     - M7
     - ``clk``, ``ring_clk``, ``ring_rst_n``
     - 2.9 to 10.3 from the west end
   * - north
     - M7
     - ``ring_in_data``, ``ring_in_valid``, ``ring_out_data``, ``ring_out_valid``
     - 14.0 to 253.3
   * - north
     - M7
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``, ``scan_en``, ``rst_n``
     - 257.0 to 282.8
   * - north
     - M7
     - ``scan_in[38:0]``, ``scan_out[38:0]``
     - 286.5 to 570.1
   * - whole area
     - M8, M9
     - ``VDD``, ``VSS``
     - straps and bumps (see Power)

The partition is 233.28 x 108.00 um (run sig-11). All of its 585 signal pins lie on one long edge, the south edge of its own view, on M5 between 36.5 and 196.7 um from its west end. The broadcast and sequencer inputs come first, the clock, reset, test and chain pins lie among the ``bc_data`` pins between 92.7 and 140.6 um, and the results and BIST pins end the row at 189.9 to 196.7 um. Its supplies are M6 straps. The top places the four copies in two rows around a spine 40 um high, and mirrors the lower row so that every pin edge faces the spine.

.. list-table:: Partition copies in gpm_top (sig-12)
   :header-rows: 1

   * - instance
     - origin (um)
     - orientation
     - pin edge
   * - ``u_part0``
     - 100.656, 149.040
     - N
     - south
   * - ``u_part1``
     - 338.256, 149.040
     - N
     - south
   * - ``u_part2``
     - 100.656, 1.080
     - FS
     - north
   * - ``u_part3``
     - 338.256, 1.080
     - FS
     - north

Port budgets
------------

Each budget is the time that the logic outside the block may take. It counts from the mean clock arrival at the block's registers (see Clock latencies), not from the clock port.

.. list-table:: Port budgets of gpm_top
   :header-rows: 1

   * - ports
     - clock
     - modes
     - budget
   * - ``mc_*`` inputs, ``mc_ready``
     - ``clk``
     - every mode
     - 380 ps
   * - ``res_valid``, ``res_data``
     - ``clk``
     - every mode
     - 470 ps, 10 fF
   * - ``ring_*``
     - ``ring_clk``
     - every mode
     - 2.0 ns
   * - ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - ``tck``
     - every mode
     - 45% of the TCK period
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - shift
     - 30% of the shift period
   * - ``rst_n``, ``ring_rst_n`` with ``test_mode`` high
     - ``clk``, ``ring_clk``
     - shift
     - 10% of the period
   * - every port
     - 
     - 
     - driven by a BUFx2 equivalent, 5 fF load unless given above

The partition's budgets matter only inside the top, but you need them if you place the partition yourself.

.. list-table:: Port budgets of gpm_part
   :header-rows: 1

   * - ports
     - budget outside the partition
   * - ``bc_*``, ``seq_*``, ``bist_start``, ``rst_n``
     - 50% of the ``clk`` period
   * - ``best_*``, ``bist_done``, ``bist_fail``
     - 50% of the ``clk`` period, 5 fF
   * - ``part_id``
     - 10% of the ``clk`` period, tied at the top
   * - ``scan_in``
     - 50% of the ``clk`` period
   * - ``scan_out``
     - 50% of the ``clk`` period from the falling edge, because every chain leaves through a lockup latch

Every partition input but ``clk`` must see an edge of at most 150 ps at every corner. The partition's views carry this pin transition budget as each input pin's ``max_transition``, with setup checks written at that edge and hold checks at an ideal edge, so the views bound both checks only for edges up to the budget. A top that reuses the partition must meet the limit at every such pin. The specification derives the figure.

Clock latencies
---------------

The block has no clock output. Its registers see each clock well after the port, and the port budgets above start from that mean arrival.

.. list-table:: Mean register clock arrival of gpm_top (sig-12 sign-off), ps
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 810.4
     - 614.4
     - 504.9
   * - ``ring_clk``
     - 155.6
     - 113.8
     - 90.7
   * - ``tck``
     - 243.6
     - 177.1
     - 140.2

The partition's Liberty views give the range of its clock tree from the ``clk`` pin to its registers, as the earliest and latest register clock arrival. Its mean register arrival is 404.7 ps at SS, 292.8 ps at TT and 231.6 ps at FF (sig-11 sign-off).

.. list-table:: Clock tree of the gpm_part views (sig-11), ps
   :header-rows: 1

   * - view
     - ``clk`` pin capacitance
     - earliest, rise / fall
     - latest, rise / fall
   * - slow (0.63 V, 100 C)
     - 17.35 fF
     - 251.3 / 281.6
     - 388.0 / 421.4
   * - typical (0.70 V, 25 C)
     - 17.53 fF
     - 191.2 / 205.6
     - 293.2 / 311.4
   * - fast (0.77 V, 0 C)
     - 17.81 fF
     - 156.8 / 163.5
     - 238.8 / 249.2

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and every rail carries the whole power of its level. Sign-off takes the heavier workload of each level at the typical corner, which is the search in the partition and the March test of the BIST run at the top. The top's figure includes the four partitions, the register files and its own cells.

.. list-table:: Power and static IR drop at the typical corner (0.70 V)
   :header-rows: 1

   * - level
     - run
     - workload
     - power
     - current per rail
     - worst drop, VDD
     - worst drop, VSS
     - limit
   * - ``gpm_part``
     - sig-12
     - search (``test=workload``)
     - 52.3 mW
     - 74.7 mA
     - 1.93 mV (0.28%)
     - 1.47 mV (0.21%)
     - 0.4%
   * - ``gpm_top``
     - sig-12
     - March test of the BIST run (``test=bist``, 3,017.9 to 8,097.9 ns)
     - 333.6 mW
     - 476.5 mA
     - 15.3 mV (2.19%)
     - 15.7 mV (2.25%)
     - 2.0%

The top's drop is that of its grid fed at the bump pads alone, and the partition's that of its own grid fed at its M6 straps. Of the top's 333.6 mW, the macros (the four partitions and the 16 register files) take 322.6 mW and the top's own cells 11.0 mW. The top misses its 2.0% share at 24 of its 1,205,886 cell supply pins, clock buffers and their neighbours beside the register-file columns (``signoff/pending``), which the top's patch stage moves onto their straps. Elsewhere it reads at most 1.62% at the register files and 0.75% (``VDD``) and 0.98% (``VSS``) at the partitions. The drops of the two levels add at a partition cell, which therefore loses at most 7.15 mV (1.02%) on ``VDD`` and 8.34 mV (1.19%) on ``VSS``. At 1.25 times the heavier workload, the figure that the requirement's 3% names, the worst pins of the block read 2.73% (``VDD``) and 2.81% (``VSS``), at the top's cells, and a partition cell 1.28% and 1.49%. Sign-off counts every macro at its full power, as if it were accessed every cycle. With each macro scaled by its measured access rate, the whole block takes 61.9 mW in the search workload and 58.6 mW in the March test (sig-12 power case), so the sign-off figures above are the conservative ones.

Bumps are 16 um pads on one array at 50 um pitch over the top, ``VDD`` and ``VSS`` alternating in both directions, so that each rail has a bump every 70.7 um on the diagonal and no two pads stand closer than 50 um. Each pad covers two or three M9 straps of its own rail and feeds them at one point a micron along the pad. The top's drop check is fed at these points alone (``signoff/gpm_top.bumps.toml``, which the power grid stage writes and checks). The partition has no bumps: it takes its supply from the top's grid at its M6 straps.

.. list-table:: Bump map of gpm_top (sig-12), pad centres in um from the south-west corner
   :header-rows: 1

   * - rail
     - bumps
     - pad centres, i = 0 to 11, j = 0 to 4
     - mean current per bump at sign-off power
   * - ``VDD``
     - 30
     - (13.48 + 50 i, 29.62 + 50 j) with i + j even
     - 15.9 mA
   * - ``VSS``
     - 30
     - (13.48 + 50 i, 29.62 + 50 j) with i + j odd
     - 15.9 mA

SLVT cells make up 15.0% of the top's standard cells and 7.2% of the partition's, against a limit of 35%.

Figures from typical macro views
--------------------------------

The kit gives ``fakeram7_64x256`` and ``fakeregfile_128x64`` a typical view only (0.70 V, 25 C), and every corner reads it. The following figures are therefore estimates:

* every timing figure at SS and FF of a path that starts or ends at a macro, which the constraints cover by derating the macros by 10% each way instead of 5%
* the macro power, which rests on the typical view and on a fixed figure per macro (2.0 mW for a RAM and 1.2 mW for a register file, as for an access every cycle)
* the power per rail, the current per bump and the static IR drop, which rest on that macro power
* the macro share of the sig-12 power case (32.4 mW of the 58.6 mW March case, 5.3 mW of the 61.9 mW search case)

Bring-up
--------

Apply ``rst_n``, ``ring_rst_n`` and ``trst_n`` together at power-up, for at least their minimum lengths. After ``rst_n`` the block fetches the ring node's committed set by itself, and ``mc_ready`` rises once that set is applied. To change the pair list, write PAIR_COUNT and the PAIR registers over the ring, write CTRL bit 0 and poll CTRL until pending is clear. Then read CTRL. If overrun is set, the commit was ignored, so write 0x3 and poll again until pending is clear and overrun is 0. A CU whose final beat is offered after that uses the new set.

The result of a CU comes exactly D(W, H, N) = 204 + 32 N max(W, H) cycles after its final beat was accepted, and an error result at a fixed count after its error job starts. ``res_valid`` has no ready, so mode decision must take every result in the cycle it is presented.

Prediction reconstruction
-------------------------

The reported split and width mean a prediction that the encoder must rebuild exactly. The sample edge, the weight table in 1/32 at the sample centres and the rounding of the blend are given in the interface document (Search, Blending). The reconstruction path must use the same table and rounding, or the chosen mode will not be the cheapest for the prediction that is coded.

Production test
---------------

Test modes
~~~~~~~~~~

Full scan covers the ``clk`` and ``ring_clk`` domains. The TAP and its BIST registers are not scanned, so hold ``trst_n`` low during scan to keep the TAP in Test-Logic-Reset. ``test_mode`` is static and must be set before a test phase begins. Change ``test_mode`` only while ``rst_n`` and ``ring_rst_n`` are asserted.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``ring_clk``
     - ``tck``, ``trst_n``
   * - ``func``
     - 0
     - 0
     - 0.943 ns
     - 5 ns
     - any
   * - ``bist``
     - 0
     - 0
     - 0.943 ns
     - 5 ns
     - 20 ns, high
   * - ``tap``
     - 0
     - 0
     - 0.943 ns
     - 5 ns
     - 20 ns, high
   * - ``shift``
     - 1
     - 1
     - 10 ns, in phase with ``ring_clk``
     - 10 ns, in phase with ``clk``
     - stopped, low
   * - ``capture``
     - 1
     - 0
     - pulses 0.943 ns apart
     - pulses at least 5 ns apart
     - stopped, low

With ``test_mode`` high the reset synchronizers are bypassed, so ``rst_n`` and ``ring_rst_n`` act at the next clock edge like data inputs, and the partitions keep their RAM inputs on the search side whatever state the scanned March engines hold.

Hold ``trst_n`` low through scan test. The TAP is in no chain, and its reset keeps the BIST request lines that it drives into the scanned logic at their reset values.

Shift and capture
~~~~~~~~~~~~~~~~~

In shift you clock ``clk`` and ``ring_clk`` together at 10 ns, rising at 0 and falling at 5 ns. The chain that starts with the ``ring_clk`` registers changes to ``clk`` through a lockup latch, and that path is timed only with the two clocks in phase. Drive ``scan_in`` no later than 3 ns after a rising edge, and strobe ``scan_out`` in the last 3 ns before the next rising edge. The top has 39 chains: 36 of 829 or 830 flip-flops through the partitions and the top's own 3 of 858 (sig-12), so a full load takes 858 shift cycles. Each chain's length, ends, lockups and inversions are in the chain description that the flow writes from the stitched layout (``scan_chains.txt``).

An at-speed capture gives ``clk`` pulses 0.943 ns apart, high for 0.4715 ns, with ``scan_en`` low, so that the second edge captures what the first launched. The capture constraints time ``ring_clk`` at its functional period of 5 ns, and they time the paths between ``clk`` and ``ring_clk`` only as bounded crossings with no edge relation, so pulse only one of the two clocks in a capture.

Lockup latches
~~~~~~~~~~~~~~

The chains hold 37 lockup latches (``DLLx1``, open while their clock is low). Each of the 36 partition chains ends in one (``scan_lockup_k_end`` in each copy), so its last bit leaves on the falling edge of ``clk``, half a period after the last flip-flop has shifted, which keeps the hold margin across the clock skew between the two levels. The top's chain 36 has one (``scan_lockup_36_domain``) where it changes from ``ring_clk`` to ``clk``. A lockup latch adds no shift cycle, but it needs the 50% duty cycle that shift is timed with.

Settle time after a scan_en change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_en`` reaches every scan flip-flop and clock gate through one buffer tree that runs on through each partition, and no mode of the sign-off constraints times it against a clock. Its delay was measured with OpenSTA at SS on the final netlists of sig-12, with the parasitics of both levels joined at the partition pins and the port driven by a BUFx2 (``make figures LEVEL=gpm_top``).

.. list-table:: scan_en arrival at SS (sig-12)
   :header-rows: 1

   * - pins
     - worst arrival
     - with the 5% late derate
   * - every SE pin (32,573)
     - 3,647.6 ps at ``u_part1/u_accum.bank[1186]_reg``
     - 3,830.0 ps
   * - SE pins of the top's own cells (2,609)
     - 1,634.2 ps at ``u_store.u_bank13.write_word[2]_reg``
     - 1,715.9 ps
   * - SE pins of each partition copy (7,483 each)
     - 3,305.8 ps (``u_part0``) to 3,647.6 ps (``u_part1``)
     - 3,471.1 to 3,830.0 ps

These arrivals leave out the clock latency at the receiving flip-flop. Timed against ``clk`` and ``ring_clk`` propagated from their ports, with the constraints' derates and no clock uncertainty, ``scan_en`` must be stable 3,249.4 ps before the next clock edge at the port (``u_part1/u_accum.bank[306]_reg``) and must not change within 658.4 ps after the last one (``u_rst_sync.u_sync.q_reg``) at SS. At FF the two figures are 1,747.1 ps and 443.6 ps.

Change ``scan_en`` only while both scanned clocks are quiet, at least 1 ns after the last clock edge and at least 4 ns before the next. The 4 ns cover even the derated arrival from the port edge. Note that 3 ns, which the sig-5 layout allowed, is too short for this one.

Resets during capture
~~~~~~~~~~~~~~~~~~~~~

Hold ``rst_n`` and ``ring_rst_n`` inactive (high) through every at-speed capture cycle, because the capture constraints fix both at 1 and time no reset path at speed. To test the reset paths, assert a reset during a capture cycle at the shift clock period (10 ns). With ``test_mode`` high each reset acts through its synchronizer bypass as a data input, and the shift mode times those paths from the ports with 10% of the period for your edge.

BIST through the TAP
~~~~~~~~~~~~~~~~~~~~

A March test of all 48 macros runs in the ``bist`` mode, with ``rst_n`` released and ``clk`` at its functional period. Start it and read its result through the TAP as follows. Scans shift bit 0 first. If motion compensation may have stopped within a CU, apply ``rst_n`` before step 2, because a start waits for that CU's final beat with no limit.

.. list-table::
   :header-rows: 1

   * - step
     - TAP action
     - ``tck`` cycles
   * - 1
     - reset the TAP (``trst_n`` low for 10 ns, or ``tms`` high for 5 cycles) and go to Run-Test/Idle
     - 1 or 6
   * - 2
     - IR scan of 0100 (BIST_CTRL)
     - 10
   * - 3
     - DR scan of one bit, ``tdi`` = 1, through Update-DR, where the run starts on the falling edge of ``tck``
     - 6
   * - 4
     - IR scan of 0101 (BIST_STATUS)
     - 10
   * - 5
     - wait in Run-Test/Idle
     - 250 or more
   * - 6
     - DR scan of 49 bits, repeated until bit 0 (done) is 1
     - 54 each
   * - 7
     - read bits 48 to 1, one fail bit per macro as listed in the interface document (Fail bit of each macro)
     - 

``mc_ready`` is low while the test runs, and a CU that has begun is received and searched before the test starts, so poll rather than wait for a fixed time. In the sign-off bench run of sig-5 (``test=bist`` at 0.943 ns) ``mc_ready`` was low for 5,387 ``clk`` cycles (5.08 us, or 254 ``tck`` cycles), and the first status scan that showed done captured 6,012 ``clk`` cycles after Update-DR, against a limit of 20,000. ``rst_n`` during the test aborts it, and the status then never shows done. After the test the writer is in its discard state and the partitions' RAMs hold test data.

Hand-off views
--------------

``make handoff`` collects the views of both levels into ``build/handoff/gpm_part`` and ``build/handoff/gpm_top`` and reads each of them back once. Give it the ``THREADS`` that the build was made with, or the stages are built again.

.. list-table:: Views of each level
   :header-rows: 1

   * - view
     - files
     - written by
   * - layout
     - ``LEVEL.gds``, at the top with the partition's layout merged into each of the four copies
     - the GDS stage
   * - abstract
     - ``LEVEL.lef``
     - the final stage
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``, each written in a session of its own corner; they carry no on-chip variation, so chip integration adds the margins of the table below to their checks and arcs
     - the final stage
   * - netlist
     - ``LEVEL.v``, with scan chains, lockup latches and the BIST logic, without fill, tap and end cells
     - the final stage
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - the final stage
   * - constraints
     - ``LEVEL_MODE.sdc`` for each mode of the level
     - the final stage
   * - chains
     - ``LEVEL_scan_chains.txt``: each chain's ports, length, lockups and inversions, traced on the stitched layout
     - the chain stage

``write_timing_model`` leaves the 5% derates of sign-off out, so the setup and hold checks at the top's input pins and the delays of its output arcs are optimistic. The table gives, for each interface of ``gpm_top``, the most slack that the derates take at any of its pins on the final layout of run sig-12 (``make figures``, func mode, each port delay at the ideal edge of its clock). Reduce the slack that an analysis on the views reads at these pins by this margin.

.. list-table:: Margin to add to the timing views of gpm_top (sig-12), ps
   :header-rows: 1

   * - interface
     - pins
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - prediction input
     - ``mc_valid``, ``mc_first``, ``mc_data``, ``mc_size``, ``mc_tag``
     - 57.9
     - 54.9
     - 34.9
     - 32.8
   * - prediction ready
     - ``mc_ready``
     - 49.1
     - 47.3
     - 30.1
     - 29.2
   * - result
     - ``res_valid``, ``res_data``
     - 53.4
     - 51.6
     - 31.2
     - 30.6
   * - ring input
     - ``ring_in_valid``, ``ring_in_data``
     - 36.1
     - 17.2
     - 20.3
     - 10.1
   * - ring output
     - ``ring_out_valid``, ``ring_out_data``
     - 28.7
     - 27.5
     - 18.0
     - 16.8
   * - TAP input
     - ``tms``, ``tdi``, ``trst_n``
     - 32.1
     - 21.9
     - 18.3
     - 12.0
   * - TAP output
     - ``tdo``
     - 22.4
     - 20.9
     - 12.2
     - 11.8
   * - resets
     - ``rst_n``; ``ring_rst_n``
     - 45.8; 11.7
     - no timed path
     - 28.3; 7.0
     - no timed path

The manifest (``LEVEL_manifest.csv``) lists each file with its level, corner or mode, the stage that wrote it, the commit and state of the checkout, its size and SHA-256 digest, and the result of its read-back. The read-back opens the GDS in KLayout, and at the top compares every cell of the merged partition with the partition's own layout. It loads the netlist, Liberty, SPEF and SDC of each corner and mode together in OpenSTA, with every net annotated, and checks that each chain's ports and elements name ports and instances of the netlist. A view that is missing or does not read back fails the target.

The partition's LEF and Liberty are also what the top is built on. They are written from constraints without a driving cell, so a path from a partition input carries no port driver in any arc.
