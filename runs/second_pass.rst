Second pass: the partition with slew margin, and the top from the committed flow
===============================================================================

This record covers run flow-part-2 and sign-off run so-part-7 of the partition, and the top's tree-stage trials cts-top-3 to cts-top-8, run flow-top-2 and sign-off run so-top-2. Every OpenROAD run used 6 threads.

Partition, flow-part-2
----------------------

Sign-off run so-part-5 had failed slew at 54 pins (worst 368 ps at SS against 320). The route stage's ``repair_design`` on the global routes had found only 2 nets over the limit there, and after detailed routing and extraction 100 pins stood over it at up to 364 ps: the global routes read slews about 15% below the extracted wires. Commit 27c33f4 gives that repair a margin of 20% on slew and 10% on capacitance, and has the post-route hold swaps taken back where they add a pin over the slew limit.

``make gds LEVEL=gpm_part THREADS=6`` then rebuilt the partition from the clock tree stage with those scripts. Detailed routing ended with 0 violations and no antenna violation, after 58 minutes for the whole route stage. The post-route repair swapped 219 cells to SLVT for setup, needed no driver swap for slew, and slowed 18 cells for hold.

Two things happened to this run's bookkeeping, and neither changed a database:

- ``route.tcl`` was edited while the route stage ran (the detailed router's layer lines that landed in commit 27c33f4). Tcl read the changed file, and the stage stopped on a closed file handle after it had written ``6_route.odb`` and its violation count (0). The stage's remaining checks (every net routed; antennas) were run by hand on that database and passed, and the stage's record was written for the committed ``route.tcl``, whose later changes run only where the top's settings ask for them.
- The placement and clock tree stages ran again after ``place.tcl`` and ``cts.tcl`` changed in code that the partition does not run, and gave byte-identical databases (``cmp``), so the stages after them stood.

.. list-table:: Final timing of flow-part-2 (ps)
   :header-rows: 1

   * - mode
     - SS setup WNS / TNS
     - SS hold
     - FF setup
     - FF hold
   * - func, bist, capture
     - +5.9 / 0
     - +15.0
     - +224.4
     - +6.1
   * - shift
     - +2,761.9
     - +15.0
     - +3,659.3
     - +6.1

No pin is over the slew limit in the final reports at SS or FF. ``checks/netlist_share.py`` gives 7.1% SLVT cells and 66.8% utilization, and ``checks/chains.py`` passes (9 chains balanced, locked and as described).

Sign-off run so-part-7
----------------------

``signoff run signoff/gpm_part.toml -j 6 --record`` on flow-part-2: SIGNOFF FAIL, 25 checks passed. Slew now passes at every corner and mode (electrical failed only because its pending row had nothing left to hold, and the row is gone). Slack (72 of 72), IR drop, LVS, DRC, parasitics, clocks, equivalence, RTL comparison, crossings, power (52.29 mW), coverage, mutants and gatesim pass.

Still failing: routing, with one corner-spacing marker on M4 between ``_07607_`` and ``net6499`` at (43.209, 61.284) um, which the router did not report. The flow has no post-route DRC repair yet; the marker stands in ``signoff/pending``.

The recorded figures (``runs/signoff.csv``): setup slack 5.9 ps, hold slack 6.1 ps, 66,761 timed endpoints, 7,041.8 um2 of cells, 396,442 um of wire, 52.29 mW.
