# Sanok-CSI

Sanok-CSI is the CSI process manager and estimator of an LTE-Advanced handset modem. It takes post-FFT resource elements for four receive antennas, measures the channel and the interference of up to four CSI processes, searches the eight-port dual codebook in parallel lanes, and reports rank, PMI and CQI on a 64-bit stream, lending its search core to the process whose report is due first. A 256-bit LLR bus of the modem passes through it in exactly two cycles. The block is hardened in ASAP7 as one flat macro, `sanok_csi`, at 1105.92 MHz, with five SRAM macros.

![Routed layout of release 1.1](runs/slew_split_release_routed.png)

The final database of release 1.1 (runs/slew_split_release.rst, flow `67b64e9`) as the flow's final report draws it: the route of the clock tree by plan, and the ECO round's threshold-flavour balance, power swaps, one clock leaf split and 23 hold buffers, the router at zero violations. runs/signoff_first_units.png shows the first full pass's database coloured by unit: extractor orange, estimator vermilion, covariance accumulator pink, former blue, broadcast light blue, lanes green, selector yellow, arbiter and report unit brown, register bank and ring node purple, LLR stages red in their two fences, memories dark grey.

## Status

Release 1.1 is signed off: the RTL frozen at `451a0dd`, laid out by the flow of `67b64e9` (its stages up to the route unchanged since `88dc8c5`), gave `SIGNOFF PASS` (28 checks) with every own check passing in `make signoff RECORD=1` from an empty build folder, recorded at `e67d306` (runs/slew_split_release.rst). Its figures are in the table below. It mends six defects of release 1.0's RTL, each shown at the block's ports with legal input and each with a bench step that fails on `0732cec` and passes now (runs/function_fixes.rst, `make frozen-bench`): the ring node's first cycle after a ring reset, short symbols before a pilot symbol at full input rate, held occasions that cannot complete or outlive a reconfiguration, geometry writes while a disabled process owes a search, wrapping rank-2 wideband sums, and a ring reset during a waiting window read. The interface manual and the plan give the new rules.

Release 1.0 (commit `3c69835`, RTL of `0732cec`), the block that chip integration has had, was signed off too (runs/closure_eco2.rst) and still carries those six defects.

## Targets and results of release 1.1

Figures from the release run at `e67d306` (runs/slew_split_release.rst): `make route` from an empty build folder, then `make signoff RECORD=1` with the ECO round of `67b64e9`; the sign-off command and the own checks judged the final database. The last column gives release 1.0 (`3c69835`, runs/closure_eco2.rst) for comparison.

| Target | Specification | Release 1.1, measured | Release 1.0 |
|---|---|---|---|
| Main clock | 904.22 ps at SS, 5% OCV, 27 ps setup uncertainty; release 1.1's target: at least +10 ps at SS | met at every corner in both modes by the sign-off: +16.3 ps at SS, +186.7 ps at TT, +250.8 ps at FF | +14.3 ps at SS |
| Hold | met at FF; release 1.1's target: at least +6 ps at FF | +10.0 ps at FF in both modes, on a scan path in `u_chest` (sign-off) | +1.5 ps at FF |
| Stall paths | reported in each run | +185.8 ps (`make report-paths`, SS, own extraction) | +113.9 ps |
| Broadcast registers | reported in each run | +60.2 ps from them and +225.1 ps to them | +63.1 ps and +352.2 ps |
| `clk` tree, `make clock-report` | insertion at most 400 ps, skew at most 60 ps, at SS and at FF (release 1.1's targets; the plan's own are 450 ps and 120 ps at SS) | SS 339.2 to 389.7 ps, skew 50.5 ps; FF 210.5 to 265.4 ps, skew 54.9 ps | SS 313.3 to 425.4 ps, skew 112.1 ps |
| `ring_clk` tree | the same | SS 373.0 to 379.0 ps, FF 219.7 to 224.6 ps | SS 372.0 to 378.5 ps |
| Port registers | inside the sign-off's window (5% of the period, 45.2 ps for `clk`); release 1.1's target: 10 ps to spare | farthest `clk` port register 15.8, 21.5 and 26.0 ps from the mean at SS, TT and FF (19.2 ps to spare at worst) | 30.5 ps at SS |
| Clock slew at the register clock pins | at most 60 ps at TT (sign-off); release 1.1's target: at most 54 ps | 57.2 ps in both modes (`make clock-slew` and the sign-off): the sign-off's limit met, release 1.1's 54 ps missed by 3.2 ps | 57.5 ps |
| Hold buffers | release 1.1's target: at most 5,400 | 4,549 (`make hold-buffers`: scan inputs 297, data 524, logic 3,423, memory 315) | 7,266 |
| Clock tree routing rule | every tree net keeps it, ECO included; a check that fails once | `make clock-rule`: 1,139 tree nets, none without it; its failing case fails | taken off 719 nets |
| Search time | at most 1,920 / lanes + 30 cycles a subband | 480 cycles at four lanes | the same |
| Lanes | 4 to 8 | 4, read from the `ID` register | the same |
| Size | about 50,000 cells; sign-off bound 150,000 | 134,907 cells after synthesis by the flow's count (127,160 by the sign-off's size check, buffers and ties aside, which passes), 141,813 in the final database as `make vt-share` counts them; cell area 20,458.1 um2 | 134,369 after synthesis, 143,699 final |
| Outline | 2:1, 52% at the floorplan; die at most 46,800 um2 | die 305.9 x 152.9 um (46,785 um2) | the same |
| Signal layers | M1 to M7 | M2 to M7; the route converged to 0 markers in 1 h 45 min, the ECO round's reroute to 0 on its second attempt; the sign-off's routing, DRC and LVS checks pass | the same |
| SLVT share | at most 28% of cells | 2.0% (2,836 of 141,813) | 19.6% |
| Scan | eight chains balanced within one flop | 2,274 to 2,275 flops a chain, 18,194 scan flops; the shift simulation passes through all eight chains of the final netlist | 2,272 to 2,273 |
| Static IR drop | at most 3% per rail | VDD 1.32% (9.24 mV), VSS 1.48% (10.3 mV) | 1.32% and 1.48% |
| Power | reported; release 1.1's target: at most 77.5 mW at TT on the workload test | 76.90 mW; the clock network 6.8% of the total by `make clock-power` (every clock gate open, default activity) | 77.52 mW |
| Router's peak memory | release 1.1's target: at most 40 GB | route 39,626 MB, ECO reroute 39,172 MB | 43.8 GB and 47.2 GB |
| Clean build | release 1.1's target: `make signoff` within one working session | 5 h 47 min from the empty folder to the verdict on this machine (2 h 53 min to the route, 1 h 37 min in the ECO round); about twice that to the route on the slower machine of runs/fixed_outline.rst | never built clean |
| Bench | at most twelve runs, under 40 s together | twelve runs pass in 36.9 s (runs/function_fixes.rst) | ten runs, 30.4 to 36.2 s |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 85% (sign-off, this run) | the same |
| Coverage | 90% of lines and of branches | 99.6% of lines, 98.5% of branches (sign-off, this run) | 99.5%, 98.4% |
| Sign-off | SIGNOFF PASS | **`SIGNOFF PASS`**, every own check passing | `SIGNOFF PASS` |

Figures that rest on the memories' typical-only timing views are estimates. What is signed off: the block as the release run judged it, every check of the sign-off command passing, with the own checks (scan chains and shift simulation, four-state, floorplan, SLVT share, clock report, clock slew and its failing case, clock rule and its failing case, stall and broadcast report). What is open: the weaknesses listed under Open items; of release 1.1's own targets, the clock slew of 54 ps is missed, and no check holds it.

## Test command

    signoff run signoff/sanok_csi.toml --only lock,design,bench,mutants,coverage

`make test` runs it, and `.ci/run` runs it in CI beside the flow through global placement (`make flow-ci` in a build folder of its own, with a global placement that skips the timing- and routability-driven passes), `signoff run --early` on the placed database, the floorplan check and that check's failing case, the four-state check with its failing case, and the bench again with the checks inside the design that show the surviving mutants' states never occur (`make bench-checks`, runs/mutants.rst), then the bench steps that must fail on the RTL of `0732cec` (`make frozen-bench`, which reads that commit from the repository's history). These two bench builds compile the testbench's largest generated file at -O0 (`scripts/build_bench.sh`): at -O1 that one file took 42 minutes, and the two steps took most of CI's time. With it, `make bench-checks` took 6 min 7 s and `make frozen-bench` 6 min 19 s beside the detailed route, with the same results. `.ci/run` passed on a clean clone of commit `88dc8c5` with an empty HOME and an environment holding only PATH, FLOW_HOME and PYTHON_EXE, all steps passing, in 600 s (10 min), with the flow's synthesis and floorplan of a new layout (12 threads) beside it, on a clean clone of `c750b81` in the same way in 2,695 s, at nice 10 beside the whole sign-off run and the views, and on a clean clone of `260bd4a` alone in 754 s; before the -O0 build it took 93 min beside the detailed route. `signoff` is the project's sign-off command and is needed to test or sign off the block. Only its `SIGNOFF PASS` counts as signed off.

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

- Release 1.1's own target for the clock slew at TT, 54 ps, is missed: 57.2 ps at `u_cov_acc/g_word[0]`, under the sign-off's 60 ps. The ECO round splits a leaf only for a pin over 58 ps at TT (`flow/eco_edits.tcl`), and no check holds 54 ps.
- The ECO route stops on DRT-1231 (no access point) at the scan-enable pin of `u_chest/g_accumulate[3].g_slot[11].value[9]` in every run on this route except the mended RTL's first layout, and each stop costs a first iteration of 20 to 30 minutes (runs/eco_route.rst, runs/mended_release.rst, runs/slew_split_release.rst). The pin's flop has no new cell within 2 um and its net keeps its wires until the retry takes them off. The cause was not found.
- A clean `make signoff RECORD=1` took 5 h 47 min on the machine of runs/slew_split_release.rst and about twice that on the slower machine of runs/fixed_outline.rst, more than one working session there.
- The root's clock net runs by the die's north edge, and why the global router takes that path was not read.
- Weaknesses of the mended RTL that no bench step covers are listed in runs/function_fixes.rst.
- The detailed router needs about 39 GB at its peak whatever its thread count (runs/route_memory.rst), so only light work can run beside it.
- The block has 134,907 cells after synthesis at `451a0dd` (134,369 at `0732cec`), 2.7 times the planned 50,000, at the smallest lane count. Most of it is the specified per-process storage and arithmetic of the front end (runs/cell_count.rst). The sign-off bound is 150,000.
- The mutation check passed in the release run with 26 of 30 mutants caught over all modules and 17 of 20 in control logic, with no mutant to spare. Every survivor's state is shown unreachable by a bench check inside the design (runs/mutants.rst).
- The Liberty models leave the on-chip derates out of their arcs, so a top that times with them reads hold into the block up to 26.2 ps better than flat timing at SS on release 1.1's views (doc/integration.rst, section Clocks).
- Release 1.0's ECO round took the clock tree's non-default rule off the tree's 719 nets before its reroute. Wires that the router reworked on those nets follow the kit's spacing only, and how many were reworked was not counted. The flow of release 1.1 keeps the rule (`make clock-rule`).

## Release notes

Release 1.1 is the head's layout of the RTL of `451a0dd`, recorded at `e67d306`: `SIGNOFF PASS` with every own check passing (runs/slew_split_release.rst). Since release 1.0 it brings the six function mends above with their bench steps, the clock tree and route by plan (doc/flow.rst, Clock tree: gate clusters and trims, the tree balanced again at the global route, scan chains ordered by clock branch, the `clock_tree` routing rule kept through the ECO round), and an ECO round that balances threshold flavours at both corners, swaps setup-critical cells to SLVT and slack-rich SLVT cells back to LVT, splits clock leaves whose slew at TT it measures over 58 ps, and repairs hold on the routed parasitics. `make views` wrote the hand-off views from its final database, each read back by its own check (`make views-check`), and `make views-check-fails` caught every planted fault. doc/integration.rst gives the top what changed.

Release 1.0 is commit `3c69835`: `SIGNOFF PASS` with every own check passing (runs/closure_eco2.rst), and the sign-off command with its release bars (`signoff run signoff/sanok_csi.toml --release`) passed on the same database, 29 checks with the record check. Its ECO edits stay in `eco/release_1.0/` with the commit at which they run. The sign-off command's release bars (`--release`) have not been run on release 1.1's database.
