Synthesis
=========

The first synthesis of the full-size RTL (run synth-1, working tree before commit 60d95ca) mapped both levels flat at SS with LVT and SLVT cells, scan-ready DFFHQN flip-flops and ICG clock gates from the wrapper. Settings were chosen on one snapshot of the partition, timed without wires at 943 ps:

.. list-table::
   :header-rows: 1

   * - mapping
     - Vt
     - ABC target
     - cells
     - slack, register to register
   * - unit by unit
     - LVT RVT SLVT
     - 943 ps
     - 42,136
     - -316 ps
   * - unit by unit
     - LVT SLVT
     - 943 ps
     - 42,252
     - -57 ps
   * - flat
     - LVT SLVT
     - 943 ps
     - 37,157
     - -68 ps
   * - flat
     - LVT SLVT
     - 650 ps
     - 37,157
     - +118 ps
   * - flat, two delay rounds
     - LVT SLVT
     - 650 ps
     - 38,619
     - +155 ps

With all three Vt, ABC took RVT for about two thirds of the cells, because their areas tie, and missed by 316 ps. The flow maps flat, with LVT and SLVT and a two-round delay script at a 650 ps target.

Sizes
-----

The counts below are from the CI run of commit 5970794 (run ci-1, ``build/<level>/1_synth.stat``). The per-unit table maps each unit on its own, which gives about 14% more cells than the flat netlist, so its shares are the figures to use.

.. list-table:: gpm_part (41,037 cells flat, 5,688 um2, 7,458 flip-flops, 18 clock gates, 9.2% SLVT)
   :header-rows: 1

   * - unit
     - share
     - flip-flops
   * - load path (``u_load``, with its prefix trees)
     - 27.3%
     - 883
   * - window select (``u_window``)
     - 14.3%
     - 1,068
   * - edge unit (``u_edge``)
     - 12.1%
     - 1,020
   * - blend lanes (``u_lanes``)
     - 11.5%
     - 240
   * - accumulators (``u_accum``)
     - 8.0%
     - 1,340
   * - March engine (``u_bist``)
     - 6.9%
     - 27
   * - eight macro wrappers (``u_ram*``)
     - 14.1%
     - 2,112
   * - best search (``u_search``)
     - 2.2%
     - 136
   * - visit control and geometry (``u_visit``)
     - 1.3%
     - 111

.. list-table:: gpm_top (21,304 cells flat, 2,582 um2, 2,708 flip-flops of which 126 in the TAP, 35 clock gates, 12.9% SLVT)
   :header-rows: 1

   * - unit
     - share
   * - pair reader (``u_reader``)
     - 31.5%
   * - store with 16 bank wrappers (``u_store``)
     - 16.7%
   * - writer (``u_writer``)
     - 11.2%
   * - store March engine (``u_store_bist``)
     - 10.6%
   * - spine registers (``u_spine``)
     - 6.1%
   * - ring node (``u_ring``)
     - 6.0%
   * - configuration crossing (``u_config``)
     - 5.7%
   * - merge (``u_merge``)
     - 5.3%
   * - sequencer (``u_sequencer``)
     - 2.9%
   * - TAP (``u_tap``)
     - 2.4%
   * - BIST control (``u_bist``)
     - 1.4%

Corrected planned sizes
-----------------------

The requirement estimated 26,000 cells per partition and 15,000 at the top, and the plan's own count gave 32,000 and 17,000. With ``LANES`` at 16, the synthesized partition holds 41,037 cells and the top 21,304. The partition is larger mainly because ASAP7 has no multiplexer cell, so the two 32-way rotators (window select and edge unit) take about 2.5 cells per multiplexer bit, and because the load path builds 64 prefix sums per segment in carry-save form. The corrected planned sizes are therefore 41,000 cells for the partition and 21,300 for the top, about 185,000 in all, with each unit's share as above. Both lie inside the locked size limits (1.5 times 52,000 and 30,000).

The first synthesis of the top also showed a path from ``mc_size`` to ``mc_ready`` of -65 ps without wires, which cannot fit between the 380 ps input and output budgets. The writer now computes ``mc_ready`` one cycle ahead from registers only (commit 8a3c2e6 changed the specification, commit d57c356 the RTL). After the change (run synth-2) the top's worst slack without wires is +178.7 ps and no input reaches ``mc_ready``.
