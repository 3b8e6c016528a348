# Sanok-CSI

Sanok-CSI is the CSI process manager and estimator of an LTE-Advanced handset modem. It takes post-FFT resource elements for four receive antennas, measures the channel and the interference of up to four CSI processes, searches the eight-port dual codebook in parallel lanes, and reports rank, PMI and CQI on a 64-bit stream, lending its search core to the process whose report is due first. A 256-bit LLR bus of the modem passes through it in exactly two cycles. The block is hardened in ASAP7 as one flat macro, `sanok_csi`, at 1105.92 MHz, with five SRAM macros.

![Routed layout of release 1.0](runs/final_routed.png)

The final database of release 1.0 (runs/closure_eco2.rst, flow `f377a00`) as the flow's final report draws it: the closure route with the ECO round's 81 threshold flavour swaps and three clock buffers, the router at zero violations. runs/signoff_first_units.png shows the first full pass's database, whose placement the closure build repeats closely, coloured by unit: extractor orange, estimator vermilion, covariance accumulator pink, former blue, broadcast light blue, lanes green, selector yellow, arbiter and report unit brown, register bank and ring node purple, LLR stages red in their two fences, memories dark grey.

## Status

Release 1.0 (commit `3c69835`, RTL of `0732cec`) is the signed-off block that chip integration has: its `make signoff RECORD=1` gave `SIGNOFF PASS` with every own check passing (runs/closure_eco2.rst). Its figures are in the first table below.

The head mends six defects of that RTL, each shown at the block's ports with legal input and each with a bench step that fails on `0732cec` and passes now (runs/function_fixes.rst, `make frozen-bench`): the ring node's first cycle after a ring reset, short symbols before a pilot symbol at full input rate, held occasions that cannot complete or outlive a reconfiguration, geometry writes while a disabled process owes a search, wrapping rank-2 wideband sums, and a ring reset during a waiting window read. The interface manual and the plan give the new rules. The RTL is frozen at `451a0dd`. **No layout of the mended RTL has been signed off yet.** Its latest layout was built by `make signoff RECORD=1` from an empty build folder, flow `88dc8c5`, in 5 h 25 min (runs/mended_release.rst): routed with no marker, the ECO round routed to no marker, setup +16.3 ps at SS and hold +10.0 ps at FF by the flow, `clk` 339.2 to 389.7 ps (skew 50.5 ps) at SS and 210.5 to 265.4 ps (54.9 ps) at FF, 4,548 hold buffers, and every own check passed. The sign-off command gave `SIGNOFF FAIL` on one item group, `clocks`: the clock slew at TT is 75.7 ps against at most 60 ps at seven registers of `u_cov_acc/g_word[1]`, in both modes, the only pins over 60 ps. Those registers lie 33 to 49 um west of their leaf buffer, behind one wire. `flow/eco_edits.tcl` now gives them a buffer halfway in the ECO round; that edit has not run in a route, and the next `make signoff RECORD=1` redoes the ECO round with it. The clock tree and route by plan of release 1.1 (doc/flow.rst, Clock tree) was last signed off on the RTL of `0732cec`, at `af29274` (second table).

## Targets and results of release 1.0

Figures from the flow at the RTL of `0732cec`, release run `make signoff RECORD=1` at `3c69835` (runs/closure_eco2.rst). It ran from the kept build folder: the route of `46632aa`, then the ECO stage of `f377a00`, the final report, the GDS and the whole sign-off run.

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
| Bench | at most twelve runs, under 40 s together | ten runs pass, 30.4 to 36.2 s of CPU together on the shared machine; at the head twelve runs pass in 36.9 s | runs/bench_time.rst, commit `14c6f8e`; runs/function_fixes.rst |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 85% | runs/mutants.rst |
| Coverage | 90% of lines and of branches | 99.5% of lines, 98.4% of branches, in CI since commit `ae26a9c` | `signoff run --only coverage` |
| Sign-off | SIGNOFF PASS | **`SIGNOFF PASS`**, with every own check passing | release run at `3c69835`, runs/closure_eco2.rst, runs/signoff.csv |

Figures that rest on the memories' typical-only timing views are estimates. What is signed off: the block as the release run judged it, every check of the sign-off command passing, with the own checks (scan chains and shift simulation, four-state, floorplan, SLVT share, clock report, stall and broadcast report). What is open: the weaknesses listed under Open items; none of them fails a check.


## Release 1.1 layout work, on the RTL of 0732cec

Release 1.1 gives the block a clock tree and route by plan (doc/flow.rst, Clock tree): gate clusters and trims, the tree balanced again at the global route, scan chains ordered by clock branch, the `clock_tree` routing rule kept through the ECO round, and an ECO round that balances threshold flavours at both corners, swaps setup-critical cells to SLVT and slack-rich SLVT cells back to LVT, and repairs hold on the routed parasitics. Its last run, `make signoff RECORD=1` from an empty build folder at `40eef4f` with the ECO round at `af29274` (the round's files changed before it began), gave `SIGNOFF PASS` (28 checks), and every own check passed but `make clock-report`. The runs before it are listed in runs/index.rst with their records.

| Target of release 1.1 | Release 1.0 (`3c69835`) | Run at `40eef4f` and `af29274` (runs/release_run_11.rst) | Status |
|---|---|---|---|
| Setup at SS at least +10 ps, both modes | +14.3 ps | +13.0 ps (sign-off) | met |
| Hold at FF at least +6 ps, both modes | +1.5 ps | +7.4 ps in both modes (sign-off) | met |
| `clk` skew at most 60 ps at SS, by `make clock-report` | 112.1 ps (134.8 ps before its ECO round's hand edits) | 60.9 ps (303.8 to 364.6 ps); the ECO round read 62.6 ps at FF | missed by 0.9 ps (`make clock-report` fails) |
| `clk` insertion at most 400 ps at SS | 313.3 to 425.4 ps | 303.8 to 364.6 ps | met |
| Every port register inside the sign-off's window with 10 ps to spare | 30.5 ps of 45.2 ps at SS | not read; 10.7 ps to spare at SS in the run at `7554f2c` | not read |
| Clock pin slew at most 54 ps at TT | 57.5 ps | not read; 39.6 ps in the run at `7554f2c` | not read |
| At most 5,400 hold buffers, tree, global route and ECO | 7,266 (7,518 by `make hold-buffers` on a rebuild) | not counted by kind; the ECO round added 16 | not read |
| Clock tree nets all on their routing rule, ECO included; a check that fails once | rule taken off 719 nets | `make clock-rule` passes, its failing case fails | met |
| Power at TT on the workload test at most 77.5 mW, clock share before and after | 77.518 mW; clock share not reported then | 76.428 mW; clock share not read | met |
| Cells and cell area before and after | 143,699 cells, 20,584 um2 | 141,100 cells, 20,401.7 um2 | reported |
| SLVT share at most 28% | 19.6% | 2.1% | met |
| IR drop at most 3% a rail | 1.48% | passes the sign-off | met |
| Die unchanged at 305.9 x 152.9 um | 305.9 x 152.9 um | 305.9 x 152.9 um | met |
| Stall and broadcast lines in every run record | -- | stall +117.5 ps, broadcast +70.6 ps from and +364.4 ps to | reported |
| Router's peak memory at most 40 GB | 43.8 GB (route), 47.2 GB (ECO reroute) | route 39,490 MB, ECO reroute 39,079 MB by the router's count | met |
| Clean `make signoff` within one working session, wall time by stage | never built clean | route 3 h 21 min from the empty folder at `40eef4f`; ECO round 2 h 9 min at `af29274` from the same folder | missed: about 6 h 20 min in all, more than one session |

## Test command

    signoff run signoff/sanok_csi.toml --only lock,design,bench,mutants,coverage

`make test` runs it, and `.ci/run` runs it in CI beside the flow through global placement (`make flow-ci` in a build folder of its own, with a global placement that skips the timing- and routability-driven passes), `signoff run --early` on the placed database, the floorplan check and that check's failing case, the four-state check with its failing case, and the bench again with the checks inside the design that show the surviving mutants' states never occur (`make bench-checks`, runs/mutants.rst), then the bench steps that must fail on the RTL of `0732cec` (`make frozen-bench`, which reads that commit from the repository's history). These two bench builds compile the testbench's largest generated file at -O0 (`scripts/build_bench.sh`): at -O1 that one file took 42 minutes, and the two steps took most of CI's time. With it, `make bench-checks` took 6 min 7 s and `make frozen-bench` 6 min 19 s beside the detailed route, with the same results. `.ci/run` passed on a clean clone of commit `88dc8c5` with an empty HOME and an environment holding only PATH, FLOW_HOME and PYTHON_EXE, all steps passing, in 600 s (10 min), with the flow's synthesis and floorplan of a new layout (12 threads) beside it; before the -O0 build it took 93 min beside the detailed route. `signoff` is the project's sign-off command and is needed to test or sign off the block. Only its `SIGNOFF PASS` counts as signed off.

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
| `scripts/` | lint, bench, frozen-RTL bench, four-state and floorplan checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | the plan (specification), the interface manual, the design review, the flow and the integration notes |
| `runs/` | run records, pictures and the table of runs |
| `eco/` | ECO edits of earlier layouts that the current layout doesn't need, kept with the commit at which they run: `eco/release_1.0/eco_edits.tcl` holds release 1.0's 81 threshold-flavour swaps and three clock buffers, sourced by `make eco` at `f377a00` (release 1.0, `3c69835`); nothing in the current flow or CI reads it |

## Make targets

| Target | Result |
|---|---|
| `make test` | the test command above |
| `make bench` | every bench run with Verilator, by `scripts/run_bench.sh` |
| `make bench-checks` | the bench with the checks inside the design of runs/mutants.rst |
| `make frozen-bench`, `make frozen-bench-fails` | each bench step that shows a defect mended since `0732cec`, run alone on that commit's RTL, where every step must fail, and on the current RTL, where the check must fail |
| `make lint` | Verilator lint of the RTL |
| `make fourstate` | four-state Icarus simulation: no control output unknown after reset |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make finish`, `make gds` | the flow stages, into `build/sanok_csi/` |
| `make signoff` | the flow to GDS from what changed, the whole sign-off run, and the own checks on the final database (`RECORD=1` renews runs/signoff.csv) |
| `make views` | hand-off views: GDS, LEF, Liberty of the `func` and `shift` modes at SS and FF (each in a session of its own), the `func` Liberty timed in a wrapper against flat timing port by port, netlists, SPEF, SDC, pin and scan definitions (doc/integration.rst) |
| `make scan-chains`, `make scan-shift`, `make scan-def` | chain check, shift simulation through every chain, scan definition |
| `make clock-report` | clock insertion delay and skew at SS and FF, at most 400 ps and 60 ps |
| `make clock-slew`, `make clock-slew-fails` | clock slew at TT at the register and memory clock pins of a routed database, in both modes, at most 60 ps as the sign-off holds it; and the same check at 20 ps, which must fail |
| `make clock-rule`, `make clock-rule-fails` | the tree nets without the `clock_tree` rule, none allowed, and the same check on a database with the rule taken off one net, which must fail |
| `make hold-buffers` | hold buffers by the kind of pin that they feed and what drives them |
| `make clock-power` | power at TT by group on a database, with the clock network's share, every clock gate open and the timer's default data activity: a comparison of clock trees by one method, not a workload figure |
| `make stage-times` | wall time and peak memory of every flow step, from the flow's logs; `make signoff` prints it and its own wall time at the end |
| `make flow-ci` | the flow through global placement with its checks and the early sign-off |
| `make report-paths` | worst setup slack overall, through the stall decoders and through the broadcast registers |
| `make unit-map` | placement picture coloured by unit |
| `make route-picture` | the final report's drawing of the routed layout, scaled for runs/ |

## Open items

- No layout of the mended RTL (`451a0dd`) has been signed off; the figures in the tables are of the RTL of `0732cec`. Its latest layout (runs/mended_release.rst, flow `88dc8c5`) failed the sign-off on the clock slew at TT alone: 75.7 ps against 60 ps at seven registers of `u_cov_acc/g_word[1]`, which lie 33 to 49 um west of their leaf buffer. The flow checks no clock slew at TT before the sign-off, and the clock tree stage splits a leaf only for registers over 70 um from their buffer. The ECO edit in `flow/eco_edits.tcl` that buffers them has not run in a route; with placement estimates its super-low-threshold buffer makes those registers 17.5 ps later at SS, where the 60 ps skew leaves them 21.4 ps, and on the routed wire, whose delay it also cuts, the figure is not known. The estimate of the tree at the global route held on this route: 339.1 to 390.9 ps routed against 339.5 to 387.8 ps foretold (runs/fixed_outline.rst). The root's clock net still runs by the die's north edge, and why the global router takes that path was not read.
- `make clock-report`: `clk` skew 60.9 ps at SS at `af29274` against 60 ps, and 62.6 ps at FF by the ECO round's reading (the check holds 60 ps at both corners). Three attempts were made: the balance at the global route, the ECO round's flavour balance at SS and its fast-corner balance (runs/release_run_11.rst). The latest sink moved 5.2 ps in the ECO reroute, and why was not read. The check is an own check, so it has no row in signoff/pending. On the mended RTL's first layout it passed (56.5 ps at SS, 43.1 ps at FF, runs/mended_layout.rst).
- The ECO route stops on DRT-1231 (no access point) at a scan-enable pin in every run on a route except the mended RTL's first layout, and each stop costs a first iteration of 20 to 30 minutes (runs/eco_route.rst, runs/release_run_11.rst, runs/mended_release.rst). On the latest route the pin's flop has no new cell within 2 um and its net kept its wires until the retry took them off. The cause was not found.
- A clean `make signoff RECORD=1` took 5 h 25 min on the machine of runs/mended_release.rst (2 h 48 min to the route, 1 h 34 min in the ECO round, 1 h 3 min from there to the verdict), and about twice that on the slower machine of runs/fixed_outline.rst, more than one working session.
- `make views` and its checks ran on the latest final database (runs/mended_release.rst), which is not signed off; doc/integration.rst gives release 1.0's figures and the release 1.1 run on the RTL of `0732cec`.
- Weaknesses of the mended RTL that no bench step covers are listed in runs/function_fixes.rst.
- The detailed router needs about 39 GB at its peak whatever its thread count (runs/route_memory.rst), so only light work can run beside it.
- The block had 134,369 cells after synthesis at `0732cec`, 2.7 times the planned 50,000, at the smallest lane count. Most of it is the specified per-process storage and arithmetic of the front end (runs/cell_count.rst). The sign-off bound is 150,000.
- The mutation check passed at `0732cec` with 26 of 30 mutants caught over all modules and 17 of 20 in control logic, with no mutant to spare. Every survivor's state is shown unreachable by a bench check inside the design (runs/mutants.rst).
- The Liberty models leave the on-chip derates out of their arcs, so a top that times with them reads hold into the block up to 25.6 ps better than flat timing at SS (doc/integration.rst, section Clocks).
- Release 1.0's ECO round took the clock tree's non-default rule off the tree's 719 nets before its reroute. Wires that the router reworked on those nets follow the kit's spacing only, and how many were reworked was not counted. The flow of release 1.1 keeps the rule (`make clock-rule`).

## Release notes

Release 1.0 is commit `3c69835`: `SIGNOFF PASS` with every own check passing (runs/closure_eco2.rst), and the sign-off command with its release bars (`signoff run signoff/sanok_csi.toml --release`) passed on the same database, 29 checks with the record check. Delivered: the RTL (frozen at `0732cec`), the constraints of both modes, the flow that rebuilds every result from the committed files with the installed tools, the sign-off configuration, and the hand-off views that `make views` wrote from the signed-off database (GDS, LEF, Liberty of both modes at SS and FF, each in a session of its own, logical and physical netlists, SPEF, SDC, pin and scan definitions), each read back by its own check, with the integration notes (doc/integration.rst).

Not yet released since then: the six function mends above with their bench steps, and the clock tree and route by plan of release 1.1.
