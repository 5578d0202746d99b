Clock tree and routing trial
============================

The partition as placed before scan (run place-part-4) was taken through a first clock tree and routing by running the new stage scripts directly (runs cts-part-1 and route-part-1). Neither the scripts nor their Makefile targets have landed, because detailed routing did not converge.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - cts-part-1, macros on the nearest register leaf
     - setup -198 ps, -169 ps after repair; hold repair stopped at its cap (RSZ-0060) after 9,369 buffers
   * - cts-part-1, final form (each macro on the net that feeds its data registers' clock gate, own BUFx12)
     - 3,841 hold buffers; SS setup -98.0 ps, hold +7.2 ps; FF setup +77.3 ps, hold -7.3 ps; insertion 348 to 548 ps at SS (skew 200), 204 to 337 ps at FF
   * - route-part-1, global route
     - overflow 0 (M2 57.7%, M3 43.9%, M4 42.4%); 1,148 hold buffers took hold to +8.9 ps
   * - route-part-1, detailed route
     - first stopped in iteration 0 with 23 DRT-0255 errors at macro M4 pins; with the M4 track grid moved onto the pins, 13,804, 2,649 and 2,201 violations after iterations 0 to 2; stopped unconverged after about 65 minutes

The macros stand half an M4 track off the platform's grid (every fakeram pin sits on a 0.048 um track), which caused the DRT-0255 errors; placing the macros on the M4 pitch is the next fix to try, with wider halos than the 2.16 um used. The setup misses in these runs are mostly an artefact of the flow constraints, which give ``test_mode`` a half-period input delay into about 2,000 macro input multiplexers that the mode constraints hold by case analysis. Clock-pin slew reached 106.6 ps at the typical corner against a limit of 60 ps, and the 134 to 200 ps of skew between gated and free branches is expected to fail the port-register spread check.

No SPEF, routed timing, routed views or GDS of a routed layout exist yet. A GDS was streamed from an unrouted database only to bring up the streaming script.
