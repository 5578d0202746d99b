Integration notes
=================

These notes are for the engineers who place Naastra-GPM in the encoder core and on the chip. The ports, registers and timing that you see are defined in the Naastra-GPM interface document, and the build in the Naastra-GPM specification.

Placement in the core
---------------------

The block is a rectangle about 553 x 258 um, long side west to east. Motion compensation abuts the west edge, where the prediction input and ``mc_ready`` sit on M4. Mode decision lies east, where ``res_valid`` and ``res_data`` leave on M4 at the middle of the edge. The ring, TAP, scan, test, clock and reset pins lie on the north edge on M7. The block routes signals on M1 to M7 and brings its supplies out on M8 and M9, fed at bumps every 50 um per rail.

.. list-table:: Port budgets outside the block
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``mc_*`` inputs, ``mc_ready``
     - ``clk``
     - 380 ps
   * - ``res_valid``, ``res_data``
     - ``clk``
     - 470 ps, 10 fF
   * - ``ring_*``
     - ``ring_clk``
     - 2.0 ns
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 45% of the TCK period
   * - every other port
     - 
     - driven by a BUFx2 equivalent, 5 fF load

Budgets count from the mean clock arrival at the block's registers.

Bring-up
--------

Apply ``rst_n``, ``ring_rst_n`` and ``trst_n`` together at power-up, for at least their minimum lengths. After ``rst_n`` the block fetches the ring node's committed set by itself, and ``mc_ready`` rises once that set is applied. To change the pair list, write PAIR_COUNT and the PAIR registers over the ring, write CTRL bit 0 and poll CTRL until pending is clear. A CU whose final beat is offered after that uses the new set.

The result of a CU comes exactly D(W, H, N) = 204 + 32 N max(W, H) cycles after its final beat was accepted, and an error result at a fixed count after its error job starts. ``res_valid`` has no ready, so mode decision must take every result in the cycle it is presented.

Prediction reconstruction
-------------------------

The reported split and width mean a prediction that the encoder must rebuild exactly. The sample edge, the weight table in 1/32 at the sample centres and the rounding of the blend are given in the interface document (Search, Blending). The reconstruction path must use the same table and rounding, or the chosen mode will not be the cheapest for the prediction that is coded.

Production test
---------------

A March test of all 48 macros is started through the TAP: shift 0100 into the instruction register, shift a 1 through BIST_CTRL and pass Update-DR, then shift 0101 and read BIST_STATUS until bit 0 (done) is set. Bits 48 to 1 then give one fail bit per macro, in the order of the interface document. The test takes about 5,400 ``clk`` cycles. ``mc_ready`` is low while it runs, and the writer is in its discard state afterwards.

Full scan covers the ``clk`` and ``ring_clk`` domains with test mode set. The TAP and its BIST registers are not scanned, so hold ``trst_n`` low during scan to keep the TAP in Test-Logic-Reset. The chain description is handed over as a file written by the flow from the stitched layout.

Hand-off views
--------------

The flow writes LEF and Liberty views of ``gpm_part`` for the top, one corner per session, from constraints without a driving cell. The partition's macros have typical views only, so the block's timing at the slow and fast corners carries a 10% derate on them.
