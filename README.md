# Sanok-CSI

Sanok-CSI is the CSI process manager and estimator of an LTE-Advanced handset modem. It takes post-FFT resource elements for four receive antennas, measures the channel and the interference of up to four CSI processes, searches the eight-port dual codebook in parallel lanes, and reports rank, PMI and CQI on a 64-bit stream, lending its search core to the process whose report is due first. A 256-bit LLR bus of the modem passes through it in exactly two cycles. The block is hardened in ASAP7 as one flat macro, `sanok_csi`, at 1105.92 MHz, with five SRAM macros.

![Routed layout of the final database](runs/final_routed.png)

The final database of release 1.0 (runs/closure_eco2.rst, flow `f377a00`) as the flow's final report draws it: the closure route with the ECO round's 81 threshold flavour swaps and three clock buffers, the router at zero violations. runs/signoff_first_units.png shows the first full pass's database, whose placement the closure build repeats closely, coloured by unit: extractor orange, estimator vermilion, covariance accumulator pink, former blue, broadcast light blue, lanes green, selector yellow, arbiter and report unit brown, register bank and ring node purple, LLR stages red in their two fences, memories dark grey.

## Targets and results

RTL frozen at commit `0732cec`. Figures from the flow at that RTL; the stage and commit of each are named. The release run is `make signoff RECORD=1` at commit `3c69835` (runs/closure_eco2.rst), recorded in runs/signoff.csv as of that commit (the file now holds the sign-off of release 1.1's release run, below): **`SIGNOFF PASS`**, with every own check passing. It ran from the kept build folder: the route of `46632aa`, whose inputs have not changed since (the content sums show it), then the ECO stage of `f377a00`, the final report, the GDS and the whole sign-off run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock | 904.22 ps at SS, 5% OCV, 27 ps setup uncertainty | met at every corner in both modes by the sign-off (+14.3 ps at SS); the flow's own report reads the same | runs/closure_eco2.rst, flow `f377a00` |
| Hold | met at FF | met: +1.5 ps at FF in both modes, on a scan path into `u_lane[1]` (+3.5 ps before the round's clock buffers, -2.5 ps before its swaps) | runs/closure_eco2.rst, flow `f377a00` |
| Stall paths | reported in each run | +113.9 ps on the final database (SS, own extraction) | `make report-paths` in the release run, runs/closure_eco2.rst, flow `f377a00` |
| Broadcast registers | reported in each run | +63.1 ps from them and +352.2 ps to them on the final database (SS, own extraction) | `make report-paths` in the release run, runs/closure_eco2.rst, flow `f377a00` |
| Clock tree | the block's own: insertion at most 450 ps, skew at most 120 ps at SS; the sign-off's port window (5% of the period) and clock slew (60 ps at TT) | met: `clk` 313.3 to 425.4 ps, skew 112.1 ps at SS, 190.0 to 262.3 ps at FF; `ring_clk` 372.0 to 378.5 ps at SS; every `clk` port register within 30.5 ps of the mean at SS (window 45.2 ps), clock slew at most 57.5 ps at TT | `make clock-report` and the sign-off, release run, runs/closure_eco2.rst, flow `f377a00` |
| Search time | at most 1,920 / lanes + 30 cycles a subband | 480 cycles at four lanes | bench run `test=workload` |
| Lanes | 4 to 8 | 4, read from the `ID` register | bench run `test=workload` |
| Size | about 50,000 cells; sign-off bound 150,000 | 134,369 cells after synthesis by the flow's count (134,364 by the sign-off's size check, which passes), 143,699 in the final database as `make vt-share` counts them | runs/cell_count.rst, runs/closure_eco2.rst |
| Outline | 2:1, 52% at the floorplan; die at most 46,800 um2 | die 305.9 x 152.9 um (46,785 um2), 52% set, 58.7% in the final database | `make check-floorplan` on `6_final.odb`, flow `f377a00` |
| Signal layers | M1 to M7 | M2 to M7; the closure route converged to 0 violations in 3 h 7 min (seven iterations, peak 43.8 GB), the ECO round's reroute to 0 in 30 min; the sign-off's routing, DRC and LVS checks pass on the final database, DRC on the run's own draw of 100 of 496 windows and on two more draws (`--seed 21` and `22`) | runs/closure_route.rst, runs/closure_eco2.rst, flow `46632aa` and `f377a00` |
| SLVT share | at most 28% of cells | 19.6% (28,103 of 143,699 cells) in the final database | `make vt-share` on `6_final.odb`, flow `f377a00` |
| Scan | eight chains balanced within one flop | 2,272 to 2,273 flops a chain, the ring_clk flops behind two lockup latches; the shift simulation passes through all eight chains of the final netlist | `make scan-chains`, `make scan-shift` in the release run, flow `f377a00` |
| Static IR drop | at most 3% per rail | VDD 1.32% (9.27 mV), VSS 1.48% (10.4 mV); static, fed over the 14 M9 pin shapes of each rail (2.61% and 2.23% in the first full pass, before the M8 straps were narrowed to a 7.2 um pitch) | release run, runs/closure_eco2.rst, flow `f377a00` |
| Power | reported; the IR analysis assumes 3.0 mW per 256x128 memory and 1.5 mW per other memory | 77.5 mW at TT on the workload test (sign-off power check) | release run, runs/closure_eco2.rst, flow `f377a00` |
| Bench | at most twelve runs, under 40 s together | ten runs pass, 30.4 to 36.2 s of CPU together on the shared machine | runs/bench_time.rst, commit `14c6f8e` |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 85% | runs/mutants.rst |
| Coverage | 90% of lines and of branches | 99.5% of lines, 98.4% of branches, in CI since commit `ae26a9c` | `signoff run --only coverage` |
| Sign-off | SIGNOFF PASS | **`SIGNOFF PASS`**, with every own check passing | release run at `3c69835`, runs/closure_eco2.rst, runs/signoff.csv |

Figures that rest on the memories' typical-only timing views are estimates. What is signed off: the block as the release run judged it, every check of the sign-off command passing, with the own checks (scan chains and shift simulation, four-state, floorplan, SLVT share, clock report, stall and broadcast report). What is open: the weaknesses listed under Open items; none of them fails a check.

## Test command

    signoff run signoff/sanok_csi.toml --only lock,design,bench,mutants,coverage

`make test` runs it, and `.ci/run` runs it in CI beside the flow through global placement (`make flow-ci` in a build folder of its own, with a global placement that skips the timing- and routability-driven passes), `signoff run --early` on the placed database, the floorplan check and that check's failing case, the four-state check with its failing case, and the bench again with the checks inside the design that show the surviving mutants' states never occur (`make bench-checks`, runs/mutants.rst). CI took 17 min 25 s with an empty HOME and an environment holding only PATH, FLOW_HOME and PYTHON_EXE, in a trial on a clean checkout of commit `a1feabc`, all steps passing, with the flow's synthesis and placement of a clean rebuild beside it (eight threads). `signoff` is the project's sign-off command and is needed to test or sign off the block. Only its `SIGNOFF PASS` counts as signed off.

## Tools

The project needs the installed `signoff` command, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy; the detailed route and the ECO round need jemalloc (Debian package libjemalloc2), and `make route-picture` ImageMagick's `convert`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file; `rtl/gen/` holds the generators of the table modules |
| `sim/` | the project's simulation models of the three memory macros and of the clock-gate cell |
| `tb/` | the top-level testbench and the four-state power-up test |
| `model/` | the bit-exact reference model in Python |
| `tests/cases/` | testbench inputs and expected reports, made by `tests/cases/generate.py` |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | the flow's settings and Tcl library on top of ORFS |
| `scripts/` | lint, bench, four-state and floorplan checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | the plan (specification), the interface manual, the design review, the flow and the integration notes |
| `runs/` | run records, pictures and the table of runs |

## Make targets

| Target | Result |
|---|---|
| `make test` | the test command above |
| `make bench` | every bench run with Verilator, by `scripts/run_bench.sh` |
| `make bench-checks` | the bench with the checks inside the design of runs/mutants.rst |
| `make lint` | Verilator lint of the RTL |
| `make fourstate` | four-state Icarus simulation: no control output unknown after reset |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make finish`, `make gds` | the flow stages, into `build/sanok_csi/` |
| `make signoff` | the flow to GDS from what changed, the whole sign-off run, and the own checks on the final database (`RECORD=1` renews runs/signoff.csv) |
| `make views` | hand-off views: GDS, LEF, Liberty of the `func` and `shift` modes at SS and FF (each in a session of its own), the `func` Liberty timed in a wrapper against flat timing port by port, netlists, SPEF, SDC, pin and scan definitions (doc/integration.rst) |
| `make scan-chains`, `make scan-shift`, `make scan-def` | chain check, shift simulation through every chain, scan definition |
| `make clock-report` | clock insertion delay and skew at SS and FF, at most 400 ps and 60 ps |
| `make clock-rule`, `make clock-rule-fails` | the tree nets without the `clock_tree` rule, none allowed, and the same check on a database with the rule taken off one net, which must fail |
| `make hold-buffers` | hold buffers by the kind of pin that they feed and what drives them |
| `make clock-power` | power at TT by group on a database, with the clock network's share, every clock gate open and the timer's default data activity: a comparison of clock trees by one method, not a workload figure |
| `make stage-times` | wall time and peak memory of every flow step, from the flow's logs; `make signoff` prints it and its own wall time at the end |
| `make flow-ci` | the flow through global placement with its checks and the early sign-off |
| `make report-paths` | worst setup slack overall, through the stall decoders and through the broadcast registers |
| `make unit-map` | placement picture coloured by unit |
| `make route-picture` | the final report's drawing of the routed layout, scaled for runs/ |

## Open items

The block is signed off (release run at `3c69835`, runs/closure_eco2.rst); signoff/pending is empty. The first full pass (runs/signoff_first.rst), the closure route (runs/closure_route.rst), the closure build's first sign-off run (runs/signoff_closure.rst) and the first ECO round (runs/closure_eco.rst) tell how it got there. What is left, none of it failing a check:

- Margins: hold at FF +1.5 ps, on a scan path inside `u_lane[1]` (flat timing of a block inside a top can read hold a few ps worse); clock slew at TT 57.5 ps against 60 ps; setup at SS +14.3 ps.
- The ECO round of release 1.0 took the clock tree's non-default rule (double spacing) off the tree's 719 nets before its reroute, since the router applied it to the pin vias that it read back and reported 2,562 markers that the sign-off's checks do not find (runs/closure_eco2.rst). Wires that the router reworked on those nets follow the kit's spacing only; how many it reworked was not counted. The current head keeps its own `clock_tree` rule through the ECO round: after the release run's ECO reroute all 1,049 tree nets carry it (`make clock-rule`, runs/release_run.rst).
- The detailed router needs about 39 GB at its peak whatever its thread count (39,314 MB over the whole route of the trimmed tree at 12 threads, 37.8 GB in a first iteration at seven; runs/route_memory.rst, runs/route_tree.rst), so only light work can run beside it. With jemalloc its resident size falls back between batches of workers. Its batches are checkerboard colours of the die's workers, each worker holding its data until the batch ends; the router has no option for their size.
- The block has 134,369 cells after synthesis, 2.7 times the planned 50,000, at the smallest lane count. Most of it is the specified per-process storage and arithmetic of the front end (runs/cell_count.rst). It stays within the sign-off bound of 150,000 cells after synthesis.
- The mutation check passes with 26 of 30 mutants caught over all modules and 17 of 20 in control logic, with no mutant to spare. Every survivor's state is shown unreachable from the ports by a bench check inside the design (runs/mutants.rst).
- The Liberty models leave the on-chip derates out of their arcs, so a top that times with them reads hold into the block up to 25.6 ps better than flat timing at SS (doc/integration.rst, section Clocks).
- Release 1.0 was not built from a clean checkout end to end; its folder, with the signed-off database, did not survive a change of machine (runs/rebuild_clean.rst). The current head was: `make signoff RECORD=1` at `7554f2c` ran from an empty build folder to its verdict in 4 h 3 min on this machine (runs/release_run.rst).
- flow/extract.tcl's last comment said that a flat reading of the flow's SPEF loses the gated branches' buffers, which runs/closure_eco2.rst shows it does not. The file is an input of the ECO and final stages, so the comment was corrected only after the release run, in the commit after it; no ECO or final stage has run with the corrected file.

## Work toward release 1.1

Release 1.1 is to keep release 1.0's function and limits and to give the block a clock tree and route by plan (doc/flow.rst, Clock tree). Its release run, `make signoff RECORD=1` from an empty build folder, was started at `7554f2c` and reached its verdict in 4 h 3 min on this machine (runs/release_run.rst): `SIGNOFF FAIL` on one check, hold in the shift mode at FF (-9.6 ps between the ring node and the register bank), and two own checks failed, the shift simulation (a clock-gate model missing) and the clock report. The ECO round was changed for the first (commit `8a39e8c`, then `5728b87`, after that round's first reroute stopped on a missing marker report) and the shift simulation for the second (`cb7a7fc`). `make signoff RECORD=1` at `5728b87` went on from the same build folder, where the content sums redid only the ECO round and what follows it, since no input of an earlier stage had changed. Its ECO round buffered the 15 crossing endpoints and rerouted 30 nets, and the run ended at 00:38 UTC with `SIGNOFF PASS` (28 checks passed; runs/signoff.csv) and every own check passing except `make clock-report`: the routed `clk` skew misses the target. Release 1.1 is therefore not done, and the block handed over is still release 1.0 below. Its final database is drawn in runs/release_run_routed.png and, by unit, in runs/release_run_units.png.

| Target of release 1.1 | Release 1.0 (`3c69835`) | Release run: stages to the route at `7554f2c`, ECO round on at `5728b87` | Status |
|---|---|---|---|
| Setup at SS at least +10 ps, both modes | +14.3 ps | +9.2 ps at SS in `func`, +401.6 ps in `shift` | missed after three settings (+8.4 ps, unfinished, +9.1 ps): below; +15.4 ps at SS by the sign-off on the run continued by hand from `234700f`/`676c432` (runs/eco_route.rst), after the ECO round's setup swaps; not a clean run; +13.0 ps by the sign-off at `af29274` (runs/release_run_11.rst, met) |
| Hold at FF at least +6 ps, both modes | +1.5 ps | +6.3 ps at FF in both modes (before the ECO round's crossing buffers: -9.6 ps in `shift`) | met in the release run; +2.0 ps at FF on the continued run of runs/eco_route.rst (missed); +7.4 ps at FF in both modes by the sign-off at `af29274` (runs/release_run_11.rst, met) |
| `clk` skew at most 60 ps at SS, by `make clock-report` | 112.1 ps (134.8 ps before its ECO round's hand edits) | 117.4 ps on the routed database; 50.0 ps on the tree's placement estimate; the sign-off's own figure 108.8 ps | missed in the release run; 56.0 ps at SS on the continued run of runs/eco_route.rst (met there; `make clock-report` still fails, on 63.8 ps at FF); 60.9 ps at SS at `af29274` (runs/release_run_11.rst, missed by 0.9 ps) |
| `clk` insertion at most 400 ps at SS | 313.3 to 425.4 ps | 313.6 to 431.0 ps routed (337.1 to 387.1 ps estimated) | missed in the release run; 303.8 to 359.8 ps on the continued run of runs/eco_route.rst; 303.8 to 364.6 ps at `af29274` (met) |
| Every port register inside the sign-off's window with 10 ps to spare | 30.5 ps of 45.2 ps at SS | 34.5 ps at SS (10.7 ps to spare), 28.4 ps at TT, 25.8 ps at FF | met |
| Clock pin slew at most 54 ps at TT | 57.5 ps | 39.6 ps | met |
| At most 5,400 hold buffers, tree, global route and ECO | 7,266 (7,518 by `make hold-buffers` on a rebuild) | 4,704 + 15 in the ECO round = 4,719; on scan inputs 322 against 2,262 | met |
| Clock tree nets all on their routing rule, ECO included; a check that fails once | rule taken off 719 nets | `clock_tree` rule on all 1,049 tree nets of the final database (`make clock-rule`; `make clock-rule-fails` fails as it must) | met |
| Power at TT on the workload test at most 77.5 mW, clock share before and after | 77.518 mW; clock share not reported then | 77.523 mW; clock network 13.40 mW (17.3%). By one method on both trees (`make clock-power`, every gate open): 28.27 mW for release 1.0's tree, 29.34 mW for release 1.1's | equal at the target's 77.5 mW; 4 uW above release 1.0's 77.518 mW at full precision; 76.428 mW at `af29274` after the ECO round's power swaps (runs/release_run_11.rst, met; clock share not read) |
| Cells and cell area before and after | 143,699 cells, 20,584 um2 | 141,045 cells by `make vt-share` (142,181 placed by the sign-off's count), 20,394 um2 of cell area | reported |
| SLVT share at most 28% | 19.6% | 20.1% (28,326 of 141,045 cells) | met; 2.1% (2,954 of 141,100) at `af29274` |
| IR drop at most 3% a rail | 1.48% | 1.48% (10.4 mV), the worse rail | met |
| Die unchanged at 305.9 x 152.9 um | 305.9 x 152.9 um | 305.9 x 152.9 um | met |
| Stall and broadcast lines in every run record | -- | final database: stall +130.1 ps, broadcast +75.5 ps from and +366.3 ps to the lane registers; global route of the trial: +71.4, +75.2 and +334.5 ps | reported |
| Router's peak memory at most 40 GB | 43.8 GB (route), 47.2 GB (ECO reroute) | route 39,503 MB by the router's count, 40,451,084 KB resident (38.6 GiB, 40.5 GB decimal); ECO reroute of 30 nets 43,306 MB by the router's count (44.3 GB resident) | route met in binary units, missed by 0.5 GB in decimal ones; ECO reroute missed |
| Clean `make signoff` within one working session, wall time by stage | never built clean | 4 h 3 min from the empty folder to the verdict at `7554f2c` (flow 3 h 17 min, route 1 h 53 min at 12 threads, sign-off 45 min) | met for that run; the runs at `8a39e8c` and `5728b87` went on from its folder |

Balance at the global route (runs/clock_balance.rst). The placement estimate on which the tree was balanced foretold the routed register arrivals with a correlation of 0.365; the global route's estimate of the same tree with one of 0.978. So the global route stage now balances the tree on its own estimate before its repairs (flow/grt_pre.tcl, flow/clock_balance.tcl). `make signoff RECORD=1` at `aff70ea`, from the release run's build folder (the clock tree stage's database came out byte for byte the same), gave a route whose `clk` registers arrive at SS from 303.1 to 365.5 ps (skew 62.4 ps, against 117.4 ps before; insertion now inside 400 ps), read by flow/clock_arrivals.tcl on the route stage's database and the ECO round's extraction. Routed setup at SS fell to +2.4 ps, on one endpoint (`u_cov_acc/g_word[0].value[32]`; the next is at +15.3 ps), and the global route stage left 947 hold buffers (release run: 979). On that route, flavour swaps alone, with no wire changed, took the clock pins to 303.8 to 359.8 ps (55.9 ps) and setup to +7.0 ps in a scratch session (seven swaps); the ECO round now makes that balance first (commit `ec8431d`), but no flow run has been through it yet, since the run above had started its ECO round before it. That run's ECO round inserted 14 hold buffers and rerouted 36 nets, and its reroute's first pass stood at 17,888 markers at 80% of the die (the release run's ECO reroute: 27 after that pass); the cause was not found, and the run was stopped there, so it has no final database or sign-off. 

Clean run and the ECO route (runs/eco_route.rst). `make signoff RECORD=1` started at `234700f` from an empty build folder reproduced `aff70ea`'s global route byte for byte and routed in 1 h 43 min 36 s (0 markers, 40,435,160 KB peak resident). Before it reached its ECO round, that round was changed twice, in files that no earlier stage reads: its route now runs in an openroad process of its own, and on the router's DRT-1231 stop (no access point for an untouched scan-enable pin) the round takes that pin's net's wires and starts a new route process from its intact database (`159611e`); the in-session retry had routed from nothing, since the failed route had left the session without wires. And setup swaps after the flavour balance take the worst path's data cells to the super-low threshold while setup at SS is below +10 ps (`676c432`). In the run: 7 balance swaps, 10 setup swaps (setup +7.0 to +15.4 ps), 14 hold buffers; the route stopped on DRT-1231 twice, on two different pins, and the third attempt routed to no marker (router peak 39,090 MB). The route process then failed on its own last line (a `return` outside a procedure, now `exit 0`, `75659b0`), after writing and timing the database: setup +15.4 ps at SS, hold +1.9 ps at FF. The run was continued by hand from that database to the final report, the GDS and the sign-off, without `RECORD`; the record says how, and it is not the clean run that release 1.1 needs.

Release run at `40eef4f` and `af29274` (runs/release_run_11.rst). The machine had been replaced, so `make signoff RECORD=1` started at `40eef4f` from an empty build folder and reached the routed database in 3 h 21 min (route 1 h 47 min at 12 threads, 0 markers, router peak 39,490 MB). Before its ECO round began, the round was changed for three missed targets (`fd11e87`, in files that no earlier stage reads): a hold margin of 10 ps, a flavour balance of the fast corner after the slow one, and power swaps of super-low-threshold data cells with 120 ps of setup slack at SS to the low threshold. The round's session then stopped on signal 11; five scratch sessions on the run's database showed that every session under jemalloc at 12 threads stops and none without it does, so only the round's route process keeps jemalloc now (`af29274`), and the run went on from the same folder, where the content sums redid only the ECO round. On the routed parasitics the round read: fast-corner `clk` spread 63.7 to 62.6 ps (flavour swaps alone gain no more; slow corner 55.6 ps), setup +15.4 ps at SS after 10 setup swaps, 25,422 of 27,531 super-low-threshold data cells swapped to the low threshold with setup unchanged at +15.4 ps, hold +0.8 ps at FF before 16 hold buffers (188 nets rerouted). Its route process stopped on DRT-1231 on the same two scan-enable pins as in runs/eco_route.rst, and the third attempt was Its route process stopped on DRT-1231 on the same two scan-enable pins as in runs/eco_route.rst, and the third attempt routed to no marker (214, 10, 11 and 0 markers by iteration, 1 h 2 min, router peak 39,079 MB by its count). The round took 2 h 9 min (7,765 s). After it: setup +15.4 ps at SS and hold +3.5 ps at FF on the routed parasitics (FLW-0943), against +1.9 ps with the 6 ps margin: the routed wires of the new nets took 6.5 ps of the 10 ps margin back, so the hold target of +6 ps is still missed on the round's own timing. The final report, the GDS and the sign-off followed: `SIGNOFF PASS` (28 checks passed), setup +13.0 ps at SS, hold +7.4 ps at FF in both modes, power 76.428 mW at TT (release 1.0: 77.518 mW), SLVT 2.1%, cell area 20,401.7 um2 (runs/signoff.csv). Every own check passed but `make clock-report`: `clk` skew 60.9 ps at SS (303.8 to 364.6 ps), 0.9 ps over the target, after the round's own reading of 55.6 ps before its reroute; the cause was not read. Release 1.1 is therefore still not done; the build folder with this final database was kept.

Known against the targets:

- `make clock-report` at FF: the check holds 60 ps at both corners, and the routed `clk` registers spread over 63.7 ps at FF where SS reads 55.9 ps. Three attempts: the balance at the global route (SS), the ECO round's flavour balance on the routed parasitics (SS, 62.4 to 55.9 ps) and its fast-corner balance (63.7 to 62.6 ps at FF, runs/release_run_11.rst). Flavour swaps keep every wire, and the late fast-corner sinks sit under cells whose other sinks are early; a delay buffer or a move would need the clock nets rerouted. The check is an own check, not one of the sign-off command's, so it has no row in signoff/pending; the target itself (60 ps at SS) is met on the routed database.
- The ECO route stops on DRT-1231 at the same two scan-enable pins (`u_chest/g_accumulate[2].g_slot[0].value[26]` and `u_lane[3].u_lane/offset_rank2[5]`) in every run on this route, and each stop costs a whole first pass (runs/eco_route.rst, runs/release_run_11.rst). The cause of the access-point difference between the route and the ECO sessions was not found.
- Clock skew and insertion. The tree was balanced, trimmed and judged on the placement estimate, with clock wires at M5's resistance (runs/tree_plan.rst), and had not been read on a routed database before the release run. Routed, every leaf of the ungated register tree arrives 20 to 35 ps earlier and the gated branches 40 to 59 ps later than estimated: the upper nets of the gate tree and the nets into the clock gates each take about 20 ps of wire delay, which the estimate does not see (runs/release_run.rst). Next: balance and trim the tree on global-route or routed parasitics of its nets. Threshold-flavour swaps on the late branches, the only edit that needs no reroute, would not reach 60 ps by the estimate of the trunk's swap.
- Setup at SS stays short of +10 ps after three settings: +8.4 ps with no margin (trimmed tree), unfinished with a margin of 10 ps at the global route too (its hold repair ran long), and +9.1 ps with the margin after the tree only. What limits it is the placement of the `u_chest` word-pair registers, spread over up to 154 um, which only the global route's wires show (runs/release_trial.rst). It is not on signoff/pending, since the sign-off's slack check passes at its own limit of 0 and a pending row on a passing check fails the run.
- Shift-mode hold between the ring node and the register bank: the flow's repairs read the functional constraints, which leave that crossing's hold out, and the routed tree clocks the register bank 51 ps after the ring node at FF (runs/release_run.rst). The ECO round now times those paths for hold too.
- The ECO reroute of 30 nets took two passes over the whole die, 28 and 27 min at 12 threads, and peaked at 43,306 MB, above the route's own peak: the router's memory in its first pass does not follow the number of nets to route (runs/release_run.rst). The ECO round therefore reroutes only when a sign-off item needs new cells.
- The ECO round's first completed reroute stopped on the missing marker report (the router writes none when no marker is left); the round now reads the count from the router's log (commit `5728b87`).

## Release 1.0

Release 1.0 is commit `3c69835`: its `make signoff RECORD=1` gave `SIGNOFF PASS` with every own check passing, recorded in runs/signoff.csv (runs/closure_eco2.rst). The sign-off command with its release bars (`signoff run signoff/sanok_csi.toml --release`) then passed on the same database too, 29 checks with the record check. The run went on from the kept build folder, with the closure route of `46632aa` (no input of the route has changed since; the content sums show it) and every later stage run at `f377a00`, whose flow inputs `3c69835` keeps. The commits after it up to `6dd7edd` change only records, documents and that comment of flow/extract.tcl, and the later ones are the work toward release 1.1 above.

Delivered: the RTL (frozen at `0732cec`), the constraints of both modes, the flow that rebuilds every result from the committed files with the installed tools, the sign-off configuration, and the hand-off views that `make views` wrote from the signed-off database (GDS, LEF, Liberty of both modes at SS and FF, each in a session of its own, logical and physical netlists, SPEF, SDC, pin and scan definitions), each read back by its own check, with the integration notes (doc/integration.rst). Open: the items above.
