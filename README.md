# Naastra-GPM

Naastra-GPM is the geometric-partition blending-width search unit of one encoder core. For each CU of up to 32x32 10-bit luma samples it scores up to 20 ordered pairs of five motion-compensated candidates over 64 straight-boundary splits and four blending widths, and sends the cheapest (cost, split, width, pair) east as one 64-bit result, a fixed number of cycles after the CU's last beat. It is built in ASAP7 for 943 ps at the SS corner as a top level (`gpm_top`, 16 store regfiles) and four copies of one hardened partition (`gpm_part`, 8 SRAMs each), with full scan and a March BIST of all 48 macros through an IEEE 1149.1 TAP.

![gpm_top after routing, run sig-12](runs/gpm_top_final_sig12.png)

The RTL is frozen at commit 06d2fe6: a later RTL change names the report, review finding or failing test that calls for it. The power bumps stand on one array at 50 um pitch, and the top's drop check is fed at them alone. On that feed the top is not signed off. The last top layout whose sign-off was read is that of run sig-12 (`make signoff THREADS=8 SIGNOFF_FLAGS=--record` in the working checkout, with the flow, constraints and sign-off configuration of commit 6f64dee): SIGNOFF PASS at `gpm_part` (28 checks passed) and SIGNOFF FAIL at `gpm_top` (26 checks passed; `ir`, `clocks` and `electrical` failed). Its four failing items stand in `signoff/pending` with their causes, and with them that layout gives SIGNOFF OPEN (27 checks passed): the static drop is 2.19% on `VDD` and 2.25% on `VSS` against the top's 2.0% share, at 24 `VDD` cell supply pins beside the register files and at their `VSS` neighbours; one register clock pin has 99.7 ps of slew at TT against 60; and one port buffer input has 328.4 ps at SS against 320. At 1.25 times the heavier workload the worst pin of the block reads 2.81%, within the requirement's 3%. Since commit 2c633d2 the top's build runs a post-route patch stage after the post-route repair, and the top's final stage reads its database, `6_patch.odb` (the partition's reads `6_eco.odb`). The stage moves every clock cell out of the rail stubs beside the register files onto its strap, feeds every register on a long branch net of the clock tree through a buffer of its own, and routes every north port net that left M7 on M7 again; the moved cells' nets keep their global routes, and flavor swaps on the extracted wires mend setup, slew and hold. An earlier version of it (trial run sig-13) met all three causes on sig-12's routed top but missed hold at FF at 36 endpoints by up to 21.2 ps, because its global-route round rerouted a shared clock net. No layout of the present build chain has a sign-off verdict: run sig-14 (commit c91400f) patched sig-12's top with 0 router violations and ran the top's sign-off, but the machine was replaced before its verdict was read, and run sig-15, which rebuilds both levels from an empty build folder on a new machine, gave SIGNOFF PASS at `gpm_part` with sig-12's figures and was in the top's route stage when this was written (runs/sixteenth_pass.rst). The partition has setup +7.9 ps at SS, hold +8.0 ps at FF and port skew 39.6 ps; sig-12's top setup +9.4 ps at SS, hold +12.1 ps at FF and port skew 32.6 ps, and flat timing across the hierarchy passes on it. Release 1.0 (commit fc0e067, see Release 1.0) was signed off with the drop check fed over every M9 strap and with bumps 35.4 um apart, and does not meet the bump pitch.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| search throughput, 32x32 CU, N = 20 | at most 1,100 cycles a pair | 1,035 (`pair_cycles`) | ci-1, 5970794 |
| March test of all 48 macros | under 20,000 cycles | 6,012 (`bist_cycles`, to the first status poll that shows done) | ci-1, 5970794 |
| latency D(W, H, N) | exact, every result | 204 + 32 N max(W, H), checked on every result of 11 runs | ci-1, 5970794 |
| placed setup slack at SS with scan, gpm_part | WNS at least -47 ps | -3.8 ps (func, bist, capture) | place-scan-1, 39302de |
| placed setup slack at SS with scan, gpm_top | WNS at least -47 ps | +41.5 ps (func, bist), +30.9 ps (capture) | place-scan-2, 06d2fe6 |
| scan chains | balanced within 5%, lockups at every crossing | 9 x 829-830 (part), 39 at the top within 3.4%, 37 lockups; every chain shifts in simulation | place-scan-1, 39302de |
| store read to partition write | at most 6 cycles | 6 edges (first segment), 5 (last), measured on the RTL and the placed netlists | simcheck-1, 06d2fe6 |
| partition result to east port | at most 5 cycles | 4 edges, measured on the RTL and the placed netlists | simcheck-1, 06d2fe6 |
| cells, gpm_part | planned 26,000 | 41,037 (corrected plan 41,000) | ci-1, 5970794 |
| cells, gpm_top | planned 15,000 | 21,304 (corrected plan 21,300) | ci-1, 5970794 |
| SLVT share | at most 35% | 9.2% (part), 12.9% (top), at synthesis | ci-1, 5970794 |
| mutants, gpm_part draw | 26 of 30 and 14 of 20 | 28 of 30 and 16 of 20; the six survivors change nothing at the top's ports and are proved equivalent where the rest of the design reads them (`make formal`, 7 proofs, each with a rejected change that fails) | mutants-3, 37383a0 |
| RTL coverage, all runs | 90% of lines and of branches | gpm_part 100% and 100%, gpm_top 100% and 99.8% | cov-2, 55748f9 |
| routed setup and hold, gpm_part | WNS at least 0 at SS and FF, every mode | setup +7.9 ps at SS (`u_load.first_total1[2]_reg` into `u_ram7.data_q[124]_reg`), hold +8.0 ps at FF, with the 150 ps pin transition budget; sign-off's slack check passes (72 of 72) | sig-12, 6f64dee |
| detailed routing, gpm_part | 0 violations | 0 (router); sign-off's routing check passes (6 of 6 items) after the post-route repair routes the two nets of its former corner-spacing marker again | so-part-fp1, 656739f; trial drc-part-1 |
| static IR drop, gpm_part | at most 0.4% per rail | 0.28% (`VDD`), 0.21% (`VSS`), fed at the partition's M6 straps (sign-off `ir`) | sig-12, 6f64dee |
| power bumps, gpm_top | 50 um pitch over the block | one array of 60 pads, `VDD` and `VSS` alternating, closest pads 50.00 um apart; the floorplan check in CI fails on a closer pair or on a drop check without bump sources | sig-12, 6f64dee; CI at 7987cb1 |
| static IR drop, gpm_top | at most 2.0% per rail, fed at the bumps | missed: 2.19% (`VDD`), 2.25% (`VSS`) at 24 cell supply pins beside the register files; register files at most 1.62%, partitions 0.75% and 0.98% (`signoff/pending`); the patch stage of the build since 2c633d2 is to mend it, and no layout of it has been judged | sig-12, 6f64dee |
| static IR drop of the block at 1.25 times the heavier workload | at most 3% per rail | 2.73% (`VDD`) and 2.81% (`VSS`) at the top's worst cells; 1.28% and 1.49% at a partition cell, with both levels' drops added | sig-12, 6f64dee |
| partition clock tree | clock-pin slew at most 60 ps at TT; port registers within 47.15 ps of the mean | slew 41.6 ps; port skew 39.6 ps at SS, 31.3 ps at TT and 29.2 ps at FF (0 of 580 over) | sig-12, 6f64dee |
| SLVT share and utilization, final | SLVT at most 35% | 7.2% (part), 13.0% (top); the partition's cells take 67.1% of the core less macros and halos | sig-12, 6f64dee |
| sign-off, gpm_part | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, lock, DRC, LVS, slack, clocks, IR drop (0.28%), power (52.3 mW) and mutants among them; run sig-15 rebuilt the partition from an empty build folder on another machine and gave SIGNOFF PASS with the same recorded figures | sig-12, 6f64dee; sig-15, a047fd4 |
| top routing | 0 overflow, 0 violations, no wire above M7 | 0 overflow in the global route; 0 router violations; no net above M7 after the route stage and after the post-route repair's reroute; sign-off's routing, DRC and LVS pass | sig-12, 6f64dee |
| top clock tree | clock-pin slew at most 60 ps at TT; port registers within 47.2 ps of the mean | port skew 32.6 ps at SS, 25.1 ps at TT and 22.2 ps at FF (0 of 306 over); clock-pin slew missed at one pin, 99.7 ps at TT at `u_rst_sync.u_sync.q_reg/CLK` (1 of 2,705 over, `signoff/pending`; the patch stage is to mend it) | sig-12, 6f64dee |
| routed setup and hold, gpm_top | WNS at least 0 at SS and FF, every mode | setup +9.4 ps at SS (`u_spine.bc_data[435]_reg` into `u_part3/bc_data[435]`); hold +12.1 ps at FF (`mc_data[3]` into `u_writer.beat_data[3]_reg`) and +28.0 ps at SS | sig-12, 6f64dee |
| flat timing across the hierarchy | no negative setup or hold slack, every mode, SS and FF | worst setup +5.2 ps at SS, worst hold +6.8 ps at FF in shift, every net annotated and every partition pin joined (`checks/flat_timing.py`) | sig-12, 6f64dee |
| sign-off, gpm_top | SIGNOFF PASS | not met: SIGNOFF FAIL, 26 checks passed, lock, slack, levels, DRC, LVS, routing, crossings, gatesim and power (333.6 mW) among them; `ir`, `clocks` and `electrical` failed on the four items in `signoff/pending`, under which the same layout gives SIGNOFF OPEN with 27 checks passed; the present build chain, with the patch stage, has no verdict (sig-14's was not read, sig-15 unfinished) | sig-12, 6f64dee |
| BIST and scan on the final netlists | all 48 macros pass under 20,000 cycles, per-macro status; every chain loads, captures and unloads | 5 of 5 BIST runs pass in 6,012 cycles (clean, stuck bit in `u_part2.u_ram5` and in `u_store.u_bank11`, masked-write faults in `u_store.u_bank6`, each showing its own bit alone); one load, capture and unload through 39 chains, 32,434 flops loaded, 8,018 changed by the capture, 32,434 of 32,434 unloaded bits as the reference netlist | sig-12, 6f64dee (make signoff) |
| partition pin transition budget | every partition input but the clock at most 150 ps, held by the top's repair | met: the only pin over its limit in sign-off's electrical check of the final top is `input354/A`, so every partition input pin is within its 150 ps | sig-12, 6f64dee |
| make signoff | runs from a clean checkout, every level and check | sig-12: `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in the working checkout (not a clean clone), on a partition built there earlier in the same pass from an empty build folder, built the top to GDS and judged both levels in 4 h 49 min (15:21 to 20:10), ending with status 1 because the top failed; the last clean-checkout run is sig-11 (release 1.0). Run sig-15 (c91400f and the patch rule of a047fd4) started from an empty build folder on a new machine, whose partition stages took 1.8 to 2.7 times as long as sig-12's, gave SIGNOFF PASS at `gpm_part` and was in the top's route stage when this was written; at that rate both levels with their sign-off take more than one eight-hour working session (runs/sixteenth_pass.rst) | sig-12, 6f64dee |

## What is closed and what is open

Closed: the partition's sign-off on the present flow (run sig-12, SIGNOFF PASS, every check passing; run sig-15 at commit a047fd4, from an empty build folder, SIGNOFF PASS with the same figures); at the top, setup and hold in every mode at both corners, port skew, routing with no router violation, DRC, LVS, crossings, parasitics, constrained paths, gate-level runs, equivalence, coverage and mutants (sig-12); flat timing across the hierarchy; the top's checks (SLVT, chains, scan shift, four-state reset, both latencies, BIST on the final netlists, one scan capture through every chain, and the power case); the power bumps on one array at 50 um pitch, with the top's drop check fed at them alone and the floorplan check in CI holding the pitch and the feed; the requirement's static drop of 3% at 1.25 times the heavier workload at every pin of the block (2.81% at worst); the physical design of both levels from synthesis to GDS by the committed flow, which repeats byte for byte at a fixed thread count (the top's present chain, with the patch stage, reached GDS in run sig-14 at commit c91400f; the patch stage's register rule of commit a047fd4 has not yet been built on a top); scan insertion with chains stitched by placement; RTL freeze; the specification; the interface with complete ring and TAP register maps; the integration notes with the figures of sig-12, the bump map, and the margins that the timing views leave out; the review table (R1 to R23); the hand-off views of both levels from sig-12's build (`make handoff THREADS=8`: 14 partition and 15 top views, each read back, the merged top GDS with all four partition instances and 0 of 172 partition cells differing; the manifests name commit 1bd02be with uncommitted changes to the documents, the run records and `signoff/pending`, and every stage's sources matching the checkout); the bit-exact reference model and its vectors; the testbench, which passes all its runs; the mutant bars at both levels, with the six partition survivors proved equivalent; constraints for every mode at both levels; release 1.0; and CI.

Open: the top's sign-off (SIGNOFF FAIL on the sig-12 layout, SIGNOFF OPEN with `signoff/pending`), on four items, and a verdict on the present build chain. The patch stage (`flow/scripts/patch.tcl`, rules in `flow/settings/patch_gpm_top.tcl`; `make patch LEVEL=gpm_top`) is part of the top's build since commit 2c633d2, and the top's final stage reads `6_patch.odb`. Its first version mended all four items on sig-12's routed top in trial run sig-13 (drop 1.90% on `VDD` and 1.78% on `VSS`, worst clock-pin slew 53.1 ps at TT, worst slew at SS 286.7 ps), but its global-route round rerouted the 16-load clock net of `wire13041` and hold then missed at 36 endpoints at FF by up to 21.2 ps. The present stage keeps the global routes of the moved cells' nets, adds guides from them to the moved pins, fails before the detailed route on any pin of a touched net without a guide, and mends setup, slew and hold by flavor swaps on the extracted wires. Its one finished run (sig-14, commit c91400f, on sig-12's build) routed the touched nets with 0 violations and ended its own timing at -1.6 ps of setup with the 10 ps partition guard and +6.0 ps of hold at FF, as read from its log during the run; the top's sign-off of that layout ran, but its verdict and reports were lost with the machine, so nothing of it is claimed. The items, on the sig-12 layout:

- Static drop at the top, 2.19% (`VDD`) and 2.25% (`VSS`) against 2.0%, at 24 `VDD` cell supply pins and their `VSS` neighbours: clock buffers and their neighbours stand between the core's last M5 strap and a register-file column's halo, and their rails reach that strap over 3 to 4 um of M1 and M2 (`clkbuf_macro_27` at 27.2, 193.1 um; `clkbuf_macro_22` at 27.2, 125.8 um). The register files read at most 1.62%, and the block meets the requirement's 3% at 1.25 times the workload. Those rails are fed from the strap alone, up to 4.6 um long; the patch stage's rule (no clock cell farther than 2.7 um from its strap there) met the share in run sig-13.
- Clock-pin slew at the top, 99.7 ps at TT against 60 at `u_rst_sync.u_sync.q_reg/CLK`, which the tree hung on the branch net of `wire13032`, 75 um away.
- Slew at the top, 328.4 ps at SS against 320 at `input354/A`, the buffer of `scan_in[10]`, whose net runs 109 um of M5 down the channel between `u_part0` and `u_part1` where the other north port nets run on M7. Every north port's buffer stands in the spine, 111 um below its pin, because the strip between the upper partitions and the north edge is no wider than the partitions' halo and holds no rows.

These weaknesses are known and listed:

- The strip between the upper partitions and the north edge holds no rows, so every north port's buffer stands in the spine, 111 um of M7 below its pin, and the port's slew rests on the patch stage keeping the net on M7.
- The patch stage mends timing on its patched wires by flavor swaps alone: it adds and sizes no buffer, and a miss that swaps cannot mend stays.
- The patch stage's register rule takes a branch net's span from its pins' cells, not from its wires, and reads no slew, so it may buffer registers whose clock pins are within their limit (on the partition's tree of run sig-15 it would take one, on a 69.6 um net); no top layout of the rule has been built or judged.
- The patch stage's swap session repeats the post-route repair's reading of the port reference pins (`flow/scripts/eco.tcl`), and its extraction and reference sessions repeat that stage's in outline.

- The route stage repairs slew on the global routes, and no repair follows the post-route reroute (sig-12: `input354/A` above).
- The partition views carry no on-chip variation, because `write_timing_model` leaves the derates out. The top's post-route session therefore works to a 10 ps setup guard on the partition clock pins, and flat timing checks the result.
- The post-route hold swaps refuse every swap while setup is under its 5 ps margin, so after the clock swaps they took no cell on the top.
- The tree stage's port-skew pull climbs only through the tree builder's buffers, not through the repeaters of a long clock net (the first top of sig-9, 63.7 ps).
- The tree stage's gate balance measures before legalization; the root step and the port-skew pull legalize first.
- `balance_port_leaves` repeats the clock-buffer walk of `flavor_buffer_above` and the clock pin lookup of `clock_iterm_of`, and measures the clock arrivals three times for each trial swap.
- `tests/netlist/bist_tb.sv` repeats the clock generators of `tb/gpm_tb.sv`.
- The `scan_en` tree reaches its last SE pin 3,780.7 ps after the port at SS with the late derate (sig-11; sig-5: 2,654.0 ps), and no check bounds it. The test procedure therefore asks for 4 ns between a `scan_en` change and the next clock edge, where it asked for 3 ns.
- The macro views are typical only, so every macro timing figure at SS and FF and every power and IR figure is an estimate (integration notes, Figures from typical macro views).

## Release 1.0

Release 1.0 is commit fc0e067. Its RTL, constraints, flow and sign-off configuration are what run sig-11 built from a clean checkout and signed off at both levels. Its bumps stand 35.4 um apart, and its top's drop check fed each rail over every M9 strap, so it does not meet the requirement's bump pitch and its IR figures are not those of a bump feed. The bump array and feed of commit 6f64dee replace them; no release has been made of that layout, whose top is not signed off (What is closed and what is open). To rebuild and hand it off:

```
git checkout fc0e067
make signoff THREADS=8 SIGNOFF_FLAGS=--record
make handoff THREADS=8
```

Run sig-11 took 6 h 36 min on 15 cores, of which 2 h 11 min for the partition to GDS and 2 h 49 min for the top to GDS (runs/thirteenth_pass.rst). At a fixed thread count the flow has repeated exactly on this commit's flow: the partition's recorded figures of sig-11 equal those of run sig-9, and the top's sign-off figures and final layout picture equal those of run sig-10, which was built on another machine. `make handoff` at 8 threads on sig-11's build, in the same clean checkout, passed at both levels: 14 partition and 15 top views, each read back, the merged top GDS with all four partition instances and 0 of 172 partition cells differing, and every manifest row naming commit fc0e067 and a clean checkout. `signoff run --release` was not run, since neither configuration holds an item that applies only at a release and `signoff/pending` is empty.

## Documents

- `doc/specification.rst`: the design, its floorplan and clocking, and the derivation of its sizes and margins.
- `doc/interface.rst`: every port and register, the algorithm, the result format, the latency and the reset behaviour, written to verify from.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `doc/integration.rst`: outlines and pins, port budgets, clock latencies, power, IR drop and the test procedure, for chip integration and test.
- `tests/formal/README.rst` and `tests/netlist/README.rst`: the mutant proofs and the netlist tests.
- `runs/`: the runs table and a record of each run that decided something.
- `checks/README.rst`: the simulation checks of the netlists (scan shift, four-state reset and the two fixed latencies).

## Building

The flow is the project's own Yosys and OpenROAD scripts under make. `build/` holds every result; a stage reruns only when the content of its inputs or its command changes. The thread count is part of the command, so give later targets (`make handoff`, `make checks`) the `THREADS` that the build was made with.

```
make synth LEVEL=gpm_part          # synthesis, with per-unit cell counts in build/gpm_part/1_synth.stat
make place LEVEL=gpm_part          # floorplan, power grid and placement, reports in build/gpm_part/reports
make abstract LEVEL=gpm_part       # LEF and Liberty views of the placed partition, for early top trials
make place LEVEL=gpm_top           # the top on the routed partition's views (PART_VIEWS_FROM=abstract: on the placed partition's)
make chains LEVEL=gpm_top          # chain description in build/<level>/scan_chains.txt, with the chain checks
make scan-sim LEVEL=gpm_top        # shift simulation through every chain of the placed netlists
make gds LEVEL=gpm_part            # clock tree, route, post-route repair, final and GDS; views in build/gpm_part/views
make patch LEVEL=gpm_top           # the top's post-route patch (rules in flow/settings/patch_gpm_top.tcl), read by its final stage
make gds LEVEL=gpm_top             # the top to GDS on the routed partition
make handoff                       # both levels' GDS, LEF, Liberty, netlist, SPEF, SDC and chains in build/handoff/<level>, with a manifest, each read back once
make figures LEVEL=gpm_top         # after make signoff: outline, pins, bumps, sign-off items, the scan_en tree and the views' timing margins quoted in the integration notes, in build/figures
make formal                        # equivalence proofs of the partition mutants that no testbench run can see
make signoff                       # both levels to GDS, signoff run, then the checks in checks/
make ci                            # the test command that CI runs
```

`flow/explore/ir_model/run.sh build/gpm_top/3_pdn.odb signoff/gpm_top.bumps.toml VDD DIR` solves the static drop of one net of the top's power grid stage in ngspice, with the macro powers placed by hand, fed at the bump map and over all of M9. It is an exploration model that chose the grid, outside the build and CI, and no figure of it is a sign-off figure; it runs at commit 4ee417f and later (runs/fourteenth_pass.rst).

`make ci` runs the reference model's self-check, `signoff run --only lock,design,bench,mutants,coverage` on `gpm_part` and `lock,design,bench,coverage` on `gpm_top`, the partition through global placement with its floorplan and chain checks, and `signoff run --early` on both levels. CI calls it from `.ci/run`.

The testbench alone builds with Verilator:

```
verilator --binary --timing -Wno-fatal -Irtl --top-module gpm_tb rtl/gpm_pkg.sv rtl/*.sv tb/macros/*.sv tb/gpm_tb.sv -Mdir build/tb -j 4
build/tb/Vgpm_tb +test=workload +period_ns=0.943
```

The vectors in `tests/cases` are generated by `python3 model/gen_vectors.py tests/cases` from the reference model.

## Sign-off

`make signoff` takes both levels through GDS, the partition first because the top reads its views, GDS and chain description. Each level is then judged by `signoff run signoff/LEVEL.toml`, whose reports go to `build/signoff_LEVEL`, and by the project's own checks in `checks/`, which run beside it three at a time at two threads each (`CHECK_JOBS`, `CHECK_THREADS`) into `build/checks_LEVEL.log`. The partition's sign-off and checks run beside the top's build, into `build/signoff_gpm_part.log`; a level whose sign-off fails still gets its checks, the top is judged whatever the partition gave, and the target fails at the end if any step failed. Run sig-4 (`make signoff THREADS=12 SIGNOFF_FLAGS=--record` from a clean checkout and an empty build folder, beside other runs) took 3 h 4 min to the top's GDS (the sum of its stage times) and 4 h 52 min to the end of the top's checks; runs/sixth_pass.rst gives its stage times. Every check prints its progress and ends with one line `PASS name ...` or `FAIL name ...`. A missing input, a tool error, an unread report or a time-out fails it. You can run one check alone, for example `make checks-chains LEVEL=gpm_part`, or call its script with other inputs (each takes `--help`).

| check | level | what it judges | bar |
|---|---|---|---|
| `checks/flat_timing.py` | top | both final netlists linked flat, one SPEF per corner written by `checks/spef_stitch.py` from both levels' SPEF, with each net across a partition pin joined at the pin, every mode of the top at the slow and fast corners, one `sta` session per mode and corner | no negative setup or hold slack, every loaded net annotated, every partition pin joined, no unconstrained endpoint |
| `checks/netlist_share.py` | both | SLVT share of the standard cells in `6_final.v`, and utilization from `6_final.odb` | SLVT at most 35%; the partition's cells take its `core_utilization` of the area left by the macros, within 1 point under and 12.5 points over |
| `checks/power_case.py` | top | power of the search workload and of the BIST run's March test on the final netlists at the typical corner | the heavier case is the one that `signoff` takes for each level |
| `checks/chains.py` | both | `flow/check_floorplan.py --chains` on `6_final.odb`, and the traced chains against `scan_chains.txt` | every floorplan and chain item passes, and every chain matches its description |
| `checks/scan_sim.sh`, `checks/four_state.sh`, `checks/latency.sh` | both | the netlist simulations | as each script states |
| `tests/netlist/bist.sh`, `tests/netlist/capture.sh` | top | BIST through the TAP on the final netlists of both levels (clean, a stuck bit in a RAM and in a regfile, the masked-write fault, the paused-TCK second run), and one scan load, capture and unload through every chain against a second netlist instance forced to the loaded state | all 48 macros pass under 20,000 cycles and each fault shows its own macro's bit alone; every unloaded bit as the reference |

Flat timing reads the top's mode constraints and adds the RAM derates of the partition's own constraints, because the top's constraints see only the partition views. Each level's SPEF ends at the partition pins, so the check first writes one SPEF per corner in which every net that crosses a partition pin carries the wires of both levels, joined at the pin. A partition pin that is left unjoined fails the check. The coupling capacitors whose own end lies inside the partition on such a net (at most 0.09 fF on one net) are not counted, because OpenSTA reads them on the partition's side. The joined SPEF takes about 475 MB a corner in `build/gpm_top/flat_timing`.

The power case simulates the testbench on the netlists with Verilator and writes the activity as SAIF. The BIST run holds `mc_ready` low during its March test, and the activity of that window is the difference between a run stopped where it starts and one stopped where it ends. Cell power comes from `report_power` without the macros. Each RAM and regfile is counted at the power that the limits give for an access every cycle, scaled by its measured access rate, with a regfile's read and write ports as half an access each. At least 95% of the pins must take their activity from the simulation. The result is written to `build/gpm_top/power_case.txt`. On the placed netlists the bench took about 20 minutes to build and the search run 26 minutes to simulate with its activity. Note that `signoff` takes the activity of one bench run (`[power] workload`, with `from_ns` and `to_ns` for a window) and adds the full `macro_mw` to every macro instance whatever its access rate. A partition's power at the top is that of its own run.

On a layout without clock tree, give flat timing and the power case `--ideal-clocks`. Their figures are then no sign-off figures, and the scripts say so.

## Tools

`signoff` (the project's sign-off command, 1.6d), Yosys 0.69 with `read_slang`, OpenROAD and OpenSTA, Verilator 5.046, Icarus Verilog 13, KLayout 0.30, Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, whose fakeram and fakeregfile views are used where they lie. The macros' behavioural models in `tb/macros` are the project's own, because the kit ships a stub and a model with other ports.
