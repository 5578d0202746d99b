Simulation checks
=================

The scan shift, four-state and latency checks (``checks/``) were first run on the netlists of run place-scan-1 (run simcheck-1), and the four-state check again after the fix below, on the netlists of the top placed with it (run simcheck-2). The final netlists did not exist yet, so none of these figures is a sign-off figure.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - simcheck-1
     - simcheck-2
   * - scan shift
     - placed netlists
     - 9 partition chains (2,705 bits) and 39 top chains (12,730 bits) pass
     - not rerun
   * - four-state, resets at minimum lengths
     - RTL
     - pass (35,844 checks)
     - pass
   * - four-state, resets at minimum lengths
     - placed netlists
     - fail: ``mc_ready is x 300 cycles after reset``
     - pass (124,836 checks)
   * - store read to line write
     - RTL and placed netlists
     - 6 edges (first segment), 5 (last), limit 6
     - not rerun
   * - partition result to ``res_valid``
     - RTL and placed netlists
     - 4 edges, limit 5
     - not rerun

Reset order at power-up
-----------------------

The four-state run of the placed netlist left ``u_config.cfg_need`` and ``mc_ready`` unknown after the resets. With both resets at their minimum lengths, ``rst_n`` ends after 8 ``clk`` cycles, while the ring reset reaches ``cfg_req`` only at the third ``ring_clk`` edge, after its synchronizer. For a few cycles the ``clk`` side runs with an unknown request. A scratch RTL run with ``cfg_req`` forced high at power-up showed the consequence: the ``clk`` side captured a set of unknown pairs, dropped ``cfg_need``, and ``mc_ready`` rose with that set active, so the reset set was never fetched. The RTL four-state run passed because an ``if`` on an unknown condition takes its ``else`` branch, and the testbench released ``ring_rst_n`` before ``rst_n``.

The ``clk`` side now watches ``ring_rst_n`` through its own two-stage synchronizer and takes no request while the ring is in reset (review finding R20). The ring reset's minimum of 4 ``ring_clk`` cycles outlasts the 3 edges that it needs to clear the request. The crossing check passes with the new synchronizer, and the testbench passes all 11 runs. The ``resets`` run now also asserts both resets at their minimum lengths just after the ring node raises a commit request. On the RTL before the fix it fails with ``BENCH FAIL: mc_ready high 15 cycles after both resets fell, with ring_rst_n still asserted``, and the CU that follows is searched with the second committed set instead of the reset set. With the fix, ``mc_ready`` rises 28 cycles after ``ring_rst_n`` is released and the CU is searched with the reset set.

Testbench reset monitor
-----------------------

The testbench's reset history started at zero, so it judged ``res_valid`` during reset from the first cycle, before a reset could reach the merge. On a netlist, whose flip-flops all store an inverted output, ``res_valid`` starts high, and the first latency run on the netlist failed there. The histories now start as released, so a reset counts once it has been sampled for four cycles.

Each check was seen to fail on a bad input: a partition netlist with one chain broken (``FAIL scan_sim gpm_part: 1 of 9 chains wrong``), a top netlist whose ``mc_ready`` flip-flop lost its reset (``FAIL four_state netlist: mc_ready is x 300 cycles after reset``), and an RTL copy with one more broadcast register (``partition 0 macro 0 line 0 written 7 edges after its store read``). Not run: timing simulation, scan capture, and the four-state run with BIST or TAP traffic.
