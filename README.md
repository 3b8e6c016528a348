# Sanok-CSI

Sanok-CSI is the CSI process manager and estimator of an LTE-Advanced handset modem. It takes post-FFT resource elements for four receive antennas, measures the channel and the interference of up to four CSI processes, searches the eight-port dual codebook in parallel lanes, and reports rank, PMI and CQI on a 64-bit stream, lending its search core to the process whose report is due first. A 256-bit LLR bus of the modem passes through it in exactly two cycles. The block is hardened in ASAP7 as one flat macro, `sanok_csi`, at 1105.92 MHz, with five SRAM macros.

![Routed layout of the final database](runs/final_routed.png)

The final database of release 1.0 (runs/closure_eco2.rst, flow `f377a00`) as the flow's final report draws it: the closure route with the ECO round's 81 threshold flavour swaps and three clock buffers, the router at zero violations. runs/signoff_first_units.png shows the first full pass's database, whose placement the closure build repeats closely, coloured by unit: extractor orange, estimator vermilion, covariance accumulator pink, former blue, broadcast light blue, lanes green, selector yellow, arbiter and report unit brown, register bank and ring node purple, LLR stages red in their two fences, memories dark grey.

## Targets and results

RTL frozen at commit `0732cec`. Figures from the flow at that RTL; the stage and commit of each are named. The release run is `make signoff RECORD=1` at commit `3c69835` (runs/closure_eco2.rst), recorded in runs/signoff.csv: **`SIGNOFF PASS`**, with every own check passing. It ran from the kept build folder: the route of `46632aa`, whose inputs have not changed since (the content sums show it), then the ECO stage of `f377a00`, the final report, the GDS and the whole sign-off run.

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
- The ECO round of release 1.0 took the clock tree's non-default rule (double spacing) off the tree's 719 nets before its reroute, since the router applied it to the pin vias that it read back and reported 2,562 markers that the sign-off's checks do not find (runs/closure_eco2.rst). Wires that the router reworked on those nets follow the kit's spacing only; how many it reworked was not counted. The current head keeps its own `clock_tree` rule through the ECO round; no ECO round has completed with it yet (runs/route_tree.rst).
- The detailed router needs about 39 GB at its peak whatever its thread count (39,314 MB over the whole route of the trimmed tree at 12 threads, 37.8 GB in a first iteration at seven; runs/route_memory.rst, runs/route_tree.rst), so only light work can run beside it. With jemalloc its resident size falls back between batches of workers. Its batches are checkerboard colours of the die's workers, each worker holding its data until the batch ends; the router has no option for their size.
- The block has 134,369 cells after synthesis, 2.7 times the planned 50,000, at the smallest lane count. Most of it is the specified per-process storage and arithmetic of the front end (runs/cell_count.rst). It stays within the sign-off bound of 150,000 cells after synthesis.
- The mutation check passes with 26 of 30 mutants caught over all modules and 17 of 20 in control logic, with no mutant to spare. Every survivor's state is shown unreachable from the ports by a bench check inside the design (runs/mutants.rst).
- The Liberty models leave the on-chip derates out of their arcs, so a top that times with them reads hold into the block up to 25.6 ps better than flat timing at SS (doc/integration.rst, section Clocks).
- A clean checkout has not been built end to end in one run: the release run went on from the kept build folder (the closure route of `46632aa`, whose inputs have not changed). That folder, with the signed-off database, did not survive a change of machine. A rebuild from a clean checkout of `a1feabc` gave every figure of the closure route again up to the router's first iteration (35,157 violations) and was stopped there (runs/rebuild_clean.rst). On this machine the router's first two iterations over the whole die take about 50 and 80 minutes at 12 threads (runs/route_markers.rst), so a clean `make signoff` still takes longer than a working session. CI builds every clean checkout through global placement.
- flow/extract.tcl's last comment said that a flat reading of the flow's SPEF loses the gated branches' buffers, which runs/closure_eco2.rst shows it does not. The file is an input of the ECO and final stages, so the comment was corrected only after the release run, in the commit after it; no ECO or final stage has run with the corrected file.

## Work toward release 1.1

Release 1.1 is to keep release 1.0's function and limits and to give the block a clock tree and route by plan: `clk` skew of at most 60 ps and insertion of at most 400 ps at SS, hold at FF of at least +6 ps, at most 5,400 hold buffers, the clock tree's routing rule kept to the end, no more power than release 1.0, and a clean `make signoff RECORD=1`. The commits after release 1.0 change the flow from the clock tree on. No database of the current head has been routed or signed off yet; the signed-off block is release 1.0 below.

| Item | Release 1.0 | Current head, judged so far | Run |
|---|---|---|---|
| Clock tree | stock builder's tree, hand patches in the ECO round | gate clusters of four within 30 um, memory clock pins on their own buffers, far leaves split, the top four levels in the low-threshold flavour, trim of the branches outside 27 ps of the mean (doc/flow.rst, Clock tree) | runs/tree_plan.rst |
| `clk` at SS, tree's placement estimate | 319.2 to 453.9 ps (134.7 ps of skew) | 337.1 to 387.1 ps (50.0 ps) | runs/tree_plan.rst, flow `4ef8ad8` |
| `clk` skew at FF, same estimate | -- | 44.5 ps | runs/tree_plan.rst, flow `4ef8ad8` |
| Clock pin slew at TT, same estimate | 57.5 ps after routing | 39.2 ps, no register over 54 ps | runs/tree_plan.rst, flow `2f89422` |
| Hold buffers after the tree and the global route | 7,266 | 4,392 (292 on scan inputs, 1,192 behind input ports), overflow 0 | runs/tree_plan.rst, flow `4ef8ad8` |
| Setup after the tree's repair | -- | +11.6 ps with the repairs' setup margin of 10 ps (+2.1 ps without) | runs/tree_plan.rst, flow `1825899` |
| Setup and hold buffers at the global route | -- | margin of 10 ps after the tree only: setup repair stalls at -20.6 ps (the `u_chest` word pairs), 4,704 hold buffers (322 on scan inputs, 1,163 behind input ports), overflow 0 | runs/release_trial.rst, flow `b596f12` |
| Clock routing rule | the builder's, double spacing on every layer, taken off 719 nets before the ECO reroute | `clock_tree`, double spacing on M5 to M7 only, on all 1,049 tree nets, checked by `make clock-rule` | runs/tree_plan.rst |
| Scan order | by leaf clock net and height | by a walk of the clock tree | runs/tree_plan.rst |
| Detailed route | 3 h 7 min at seven threads on a faster host, peak 43.8 GB | trimmed tree (without the split and the trunk): 0 markers after eight iterations, 3 h 44 min at 12 threads, peak 39,314 MB by the router's count | runs/route_tree.rst, flow `b4523d2` |
| Routed setup and hold, flow's extraction | -- | trimmed tree: setup +8.4 ps at SS, hold +4.1 ps at FF before the ECO round | runs/route_tree.rst |
| Detailed route, head | -- | 0 markers after seven iterations, 2 h 54 min at 12 threads, peak 40.4 GB resident; setup +9.1 ps at SS, hold +6.3 ps at FF before the ECO round | runs/release_trial.rst, flow `b596f12` |

Known so far against the targets of release 1.1:

- Setup at SS read +8.4 ps on the trimmed tree's route, short of +10 ps. With the repairs' setup margin of 10 ps at the global route too, the hold repair that follows it had inserted 958 buffers and still read -40.2 ps when it was stopped (runs/tree_plan.rst). With the margin after the tree only (flow `b596f12`), the global route's setup repair stalls at -20.6 ps on paths of the `u_chest` word-pair registers, which the placement spreads over up to 154 um and which the placement estimate after the tree did not show (runs/release_trial.rst). The next change is in the placement of those registers, judged at the global route.
- The run `make signoff RECORD=1` of `b596f12` from an empty build folder reached the global route in 1 h 43 min at 12 threads; its route converged to 0 markers in 2 h 54 min at 12 threads (peak 40.4 GB resident, 39,452 MB by the router's count), and the routed database read setup +9.1 ps at SS and hold +6.3 ps at FF. The ECO round inserted 2 hold buffers; its detailed route walked the whole die in its first iteration (30% after 12 min, 5 markers, up to 36.6 GB) and was stopped unfinished when the session ended. The final report, the GDS and the sign-off command have not run; the run can go on from its kept build folder, since no committed input of the flow has changed since `b596f12` (runs/release_trial.rst).
- The ECO round has not completed on a routed database. On the trimmed tree's route the router stopped at a scan-enable pin without an access point (DRT-1231); the round now takes that pin's net's wires and routes again, and its second attempt got past that point but was still in its first pass, with 6,610 markers at 30% of the die, when it was stopped (runs/route_tree.rst).
- A clean run does not fit one working session of six hours on this machine: synthesis to placement about 1 h, the tree and the global route about 1 h 30 min, the route 3 h 44 min, then the ECO round, the final report, the GDS and the sign-off command (about 1 h). The release run will go on from its kept build folder in a second session with no committed input changed, as release 1.1 allows; `make stage-times` records each step's wall time.
- The north-west corner still holds the densest router markers after the first passes (runs/route_markers.rst, runs/route_tree.rst); flop padding there is untried.
- Power at TT, the clock network's share of it, hold at FF on the final database, the views and the integration notes of release 1.1 are not measured yet. Release 1.0's clock power was not recorded, and its database does not exist any more, so the clock share before can only come from rebuilding it.

`make clock-report` holds release 1.1's limits (400 ps and 60 ps at SS). Release 1.0's tree (425.4 ps and 112.1 ps) passed the limits of its own commit (450 ps and 120 ps) and would fail these.

## Release 1.0

Release 1.0 is commit `3c69835`: its `make signoff RECORD=1` gave `SIGNOFF PASS` with every own check passing, recorded in runs/signoff.csv (runs/closure_eco2.rst). The sign-off command with its release bars (`signoff run signoff/sanok_csi.toml --release`) then passed on the same database too, 29 checks with the record check. The run went on from the kept build folder, with the closure route of `46632aa` (no input of the route has changed since; the content sums show it) and every later stage run at `f377a00`, whose flow inputs `3c69835` keeps. The commits after it up to `6dd7edd` change only records, documents and that comment of flow/extract.tcl, and the later ones are the work toward release 1.1 above.

Delivered: the RTL (frozen at `0732cec`), the constraints of both modes, the flow that rebuilds every result from the committed files with the installed tools, the sign-off configuration, and the hand-off views that `make views` wrote from the signed-off database (GDS, LEF, Liberty of both modes at SS and FF, each in a session of its own, logical and physical netlists, SPEF, SDC, pin and scan definitions), each read back by its own check, with the integration notes (doc/integration.rst). Open: the items above.
