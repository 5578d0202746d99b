# Naastra-GPM

Naastra-GPM is the geometric-partition blending-width search unit of one encoder core. For each CU of up to 32x32 10-bit luma samples it scores up to 20 ordered pairs of five motion-compensated candidates over 64 straight-boundary splits and four blending widths, and sends the cheapest (cost, split, width, pair) east as one 64-bit result, a fixed number of cycles after the CU's last beat. It is built in ASAP7 for 943 ps at the SS corner as a top level (`gpm_top`, 16 store regfiles) and four copies of one hardened partition (`gpm_part`, 8 SRAMs each), with full scan and a March BIST of all 48 macros through an IEEE 1149.1 TAP.

![gpm_part after routing, run sig-7](runs/gpm_part_final_sig7.png)

The RTL is frozen at commit 06d2fe6: a later RTL change names the report, review finding or failing test that calls for it. Neither level is signed off at the last commit. The partition was signed off before its pin transition budget (SIGNOFF PASS, 27 checks, runs sig-3 and sig-4). Rebuilt with the budget (run sig-6, commit 3515a69), it meets setup (+6.2 ps at SS) and hold (+8.5 ps at FF) in sign-off, and every project check passes, but its port skew is 62.6 ps against 47.15 (SIGNOFF FAIL, 26 passed). Later commits changed its route and post-route scripts (5447d41, 3c10e80), so make rebuilds it from the route stage on. The top's latest sign-off is run sig-5 (commit 80d6c69, SIGNOFF OPEN with 26 checks passed, DRC and LVS among them). Its rebuild on sig-6's partition views was routed with 0 violations and read setup -14.6 ps and hold -0.2 ps on the extracted wires, and it stopped in the post-route session on a name lookup, mended since in commit 5447d41; its final stage and sign-off did not run. Every miss is listed below, in `signoff/pending` and in runs/eighth_pass.rst.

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
| routed setup and hold, gpm_part | WNS at least 0 at SS and FF, every mode | setup +9.3 ps at SS, hold +6.3 ps at FF, at the worst mode (sign-off), with the 150 ps pin transition budget | sig-7, 1a6d0f2 |
| detailed routing, gpm_part | 0 violations | 0 (router); sign-off's routing check passes (6 of 6 items) after the post-route repair routes the two nets of its former corner-spacing marker again | so-part-fp1, 656739f; trial drc-part-1 |
| static IR drop, gpm_part | at most 0.4% per rail | passes (sign-off `ir`) | so-part-7, 683c28d |
| partition clock tree | clock-pin slew at most 60 ps at TT; port registers within 47.15 ps of the mean | slew 44.0 ps; port skew 42.1 ps at TT and 33.2 ps at FF; 59.6 ps at SS (2 of 580 port registers over, the chain-end scan lockup `scan_lockup_6_end`), open | sig-7, 1a6d0f2 |
| SLVT share and utilization, gpm_part final | SLVT at most 35% | 7.2%; cells take 67.0% of the core less macros and halos | sig-7, 1a6d0f2 |
| sign-off, gpm_part | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, before the pin transition budget (sig-3, 14de90d; again in sig-4, dd6f0f8). With the budget: SIGNOFF OPEN with 27 passed, DRC, LVS, slack, IR drop and mutants among them; open: port skew at SS (clocks) | sig-7, 1a6d0f2 |
| top routing | 0 overflow, 0 violations, no wire above M7 | 0 overflow; 0 router violations; no net above M7 after the route stage and after the post-route repair's reroute; sign-off's routing, DRC and LVS pass | sig-3, 14de90d |
| top clock tree | clock-pin slew at most 60 ps at TT; port registers within 47.2 ps of the mean | clock-pin slew passes in every mode, port skew in shift; port skew 47.8 ps at SS in func, bist and tap (`u_merge.res_data[30]_reg`, 2 of 306 port registers), and 103.3 ps in capture (72 of 620, those that rst_n reaches) | sig-5, 80d6c69 |
| routed setup and hold, gpm_top | WNS at least 0 at SS and FF, every mode | hold met everywhere (+5.5 ps at SS, +1.1 ps at FF); SS setup -1.9 ps in func, bist, capture and tap (3 endpoints, TNS -3.4 ps; in capture 5 endpoints, TNS -4.8 ps); shift +700.7 ps | sig-5, 80d6c69 |
| sign-off, gpm_top | SIGNOFF PASS | SIGNOFF OPEN with 26 checks passed, DRC, LVS, IR drop, routing, gatesim (22 of 22), crossings, constrained and power (333.7 mW) among them; open: slack, clocks (port skew), electrical (`input361/A` at 326.6 ps against 320, `_21114_/Y` at 23.33 fF against 23.04 at FF) | sig-5, 80d6c69 |
| BIST and scan on the final netlists | all 48 macros pass under 20,000 cycles, per-macro status; every chain loads, captures and unloads | 5 of 5 BIST runs pass in 6,012 cycles (clean, stuck bit in `u_part2.u_ram5` and in `u_store.u_bank11`, masked-write faults in `u_store.u_bank6`, each showing its own bit alone; paused-TCK second run and `rst_n` abort); one capture through 39 chains, 32,434 of 32,434 unloaded bits as the reference netlist | sig-5's netlists, runs/excerpts/netlist_tests_sig5.txt |
| partition pin transition budget | every partition input but the clock at most 150 ps, held by the top's repair | placed top within the budget (flow-top-6: 2,132 buffers, setup -0.2 ps); on sig-6's rerouted top one pin (`u_part1/bc_data[221]`) was over it when the post-route session stopped | flow-top-6, 3997518; sig-6, 68e6111 |
| make signoff | runs from a clean checkout, every level and check | sig-4: `make signoff THREADS=12 SIGNOFF_FLAGS=--record` from a clean checkout into an empty build folder, both levels to GDS, both sign-off runs and every check in 4 h 52 min, with results equal to sig-3's (partition SIGNOFF PASS; top SIGNOFF OPEN, 25 passed; status 1 at the end); sig-5's top repair, final and GDS ran by their stage commands, and make then found every stage up to date at the commit named | sig-4, dd6f0f8; sig-5, 80d6c69 |

## What is closed and what is open

Closed: the top's hold at every corner and mode, by sign-off and by flat timing, its routing with no router violation and no wire above M7, with DRC, LVS, IR drop, parasitics, crossings, constrained paths, gate-level runs and power passing sign-off, its clock-pin slew in every mode, and its checks (SLVT 13.6%, chains, scan shift of 12,728 bits, four-state reset, both latencies, power case 62.01 mW), all on run sig-5; BIST through the TAP and one scan load, capture and unload through every chain on sig-5's final netlists; the physical design of both levels from synthesis to GDS by the committed flow; scan insertion with chains stitched by placement; RTL freeze; RTL coverage at both levels; the specification with the partition pin transition budget and the test procedure for resets in capture, the interface with complete ring and TAP register maps, the integration notes and the review table (R1 to R23); the bit-exact reference model and its vectors; the testbench, which passes all its runs; the mutant bars at both levels, with the six partition survivors proved equivalent; the hand-off views with their manifest and read-back (`make handoff`, whose script ran on run sig-4's build, both levels read back; the make target itself has not run); constraints for every mode at both levels; and CI.

Open, with figures in `signoff/pending` and runs/eighth_pass.rst:

- The partition's port skew: 62.6 ps at SS against 47.15 (23 of 580 port registers, `segment_line[4]_reg` late), since its leaf buffers now stand at their registers (clock-pin slew 130.1 to 41.8 ps at TT). Its tree has no port-skew pull as the top's has.
- The top on the new views: the tree stage now adds repeaters to clock nets over 100 um and routes clocks from M5, which took hold on the global routes from -198.8 ps (flow-top-6) to -28.4 ps. The post-route repair met the gate enables (-36.4 to +0.2 ps) and left -5.0 ps; after the reroute it read -14.6 ps of setup and -0.2 ps of hold, and stopped on a partition bus pin that its limit lookup did not find (mended). Its final stage, sign-off, checks and flat timing are the next run. Two OpenROAD stops (a floating-point signal in `insert_buffer -location`, GRT-0013 in the incremental route) made the top leave out its gate step, its second repair round and its repeater splits for now.
- The top's sig-5 figures stand for its own sign-off: setup -1.9 ps at SS, port skew 47.8 ps against 47.2 in func, bist and tap, two electrical pins, and flat setup -49.0 ps.
- No `make signoff` from a clean checkout ran at the last commit.

## Documents

- `doc/specification.rst`: the design, its floorplan and clocking, and the derivation of its sizes and margins.
- `doc/interface.rst`: every port and register, the algorithm, the result format, the latency and the reset behaviour, written to verify from.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `doc/integration.rst`: outlines and pins, port budgets, clock latencies, power, IR drop and the test procedure, for chip integration and test.
- `tests/formal/README.rst` and `tests/netlist/README.rst`: the mutant proofs and the netlist tests.
- `runs/`: the runs table and a record of each run that decided something.
- `checks/README.rst`: the simulation checks of the netlists (scan shift, four-state reset and the two fixed latencies).

## Building

The flow is the project's own Yosys and OpenROAD scripts under make. `build/` holds every result; a stage reruns only when the content of its inputs changes.

```
make synth LEVEL=gpm_part          # synthesis, with per-unit cell counts in build/gpm_part/1_synth.stat
make place LEVEL=gpm_part          # floorplan, power grid and placement, reports in build/gpm_part/reports
make abstract LEVEL=gpm_part       # LEF and Liberty views of the placed partition, for early top trials
make place LEVEL=gpm_top           # the top on the routed partition's views (PART_VIEWS_FROM=abstract: on the placed partition's)
make chains LEVEL=gpm_top          # chain description in build/<level>/scan_chains.txt, with the chain checks
make scan-sim LEVEL=gpm_top        # shift simulation through every chain of the placed netlists
make gds LEVEL=gpm_part            # clock tree, route, post-route repair, final and GDS; views in build/gpm_part/views
make gds LEVEL=gpm_top             # the top to GDS on the routed partition
make handoff                       # both levels' GDS, LEF, Liberty, netlist, SPEF, SDC and chains in build/handoff/<level>, with a manifest, each read back once
make formal                        # equivalence proofs of the partition mutants that no testbench run can see
make signoff                       # both levels to GDS, signoff run, then the checks in checks/
make ci                            # the test command that CI runs
```

`make ci` runs the reference model's self-check, `signoff run --only lock,design,bench,mutants,coverage` on `gpm_part` and `lock,design,bench,coverage` on `gpm_top`, the partition through global placement with its floorplan and chain checks, and `signoff run --early` on both levels. CI calls it from `.ci/run`.

The testbench alone builds with Verilator:

```
verilator --binary --timing -Wno-fatal -Irtl --top-module gpm_tb rtl/gpm_pkg.sv rtl/*.sv tb/macros/*.sv tb/gpm_tb.sv -Mdir build/tb -j 4
build/tb/Vgpm_tb +test=workload +period_ns=0.943
```

The vectors in `tests/cases` are generated by `python3 model/gen_vectors.py tests/cases` from the reference model.

## Sign-off

`make signoff` takes both levels through GDS, the partition first because the top reads its views, GDS and chain description. Each level is then judged by `signoff run signoff/LEVEL.toml`, whose reports go to `build/signoff_LEVEL`, and afterwards by the project's own checks in `checks/`. The partition's sign-off and checks run beside the top's build, into `build/signoff_gpm_part.log`; a level whose sign-off fails still gets its checks, the top is judged whatever the partition gave, and the target fails at the end if any step failed. Run sig-4 (`make signoff THREADS=12 SIGNOFF_FLAGS=--record` from a clean checkout and an empty build folder, beside other runs) took 3 h 4 min to the top's GDS (the sum of its stage times) and 4 h 52 min to the end of the top's checks; runs/sixth_pass.rst gives its stage times. Every check prints its progress and ends with one line `PASS name ...` or `FAIL name ...`. A missing input, a tool error, an unread report or a time-out fails it. You can run one check alone, for example `make checks-chains LEVEL=gpm_part`, or call its script with other inputs (each takes `--help`).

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
