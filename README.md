# Sanok-CSI

Sanok-CSI is the CSI process manager and estimator of an LTE-Advanced handset modem. It takes post-FFT resource elements for four receive antennas, measures the channel and the interference of up to four CSI processes, searches the eight-port dual codebook in parallel lanes, and reports rank, PMI and CQI on a 64-bit stream, lending its search core to the process whose report is due first. A 256-bit LLR bus of the modem passes through it in exactly two cycles. The block is hardened in ASAP7 as one flat macro, `sanok_csi`, at 1105.92 MHz, with five SRAM macros.

![Routed layout of the closure build](runs/closure_routed.png)

The routed layout of the closure build (runs/closure_route.rst, flow `bcf5068`) as the flow's final report draws it: the detailed route converged with no violation. The ECO round of runs/closure_eco.rst swapped 81 cells for their other threshold flavour and changed no wire, so the picture stands for the final database too. runs/signoff_first_units.png shows the first full pass's database, whose placement the closure build repeats closely, in the same colours as coloured by unit: extractor orange, estimator vermilion, covariance accumulator pink, former blue, broadcast light blue, lanes green, selector yellow, arbiter and report unit brown, register bank and ring node purple, LLR stages red in their two fences, memories dark grey.

## Targets and results

RTL frozen at commit `0732cec`. Figures from the flow at that RTL; the stage and commit of each are named. The latest sign-off run is that of the closure build with its ECO round (runs/closure_eco.rst, flow `5deb576`, the route of `46632aa` kept), recorded in runs/signoff.csv: `SIGNOFF OPEN`, 27 checks passed, only the clocks open. **The block is not signed off**: two port registers lie outside the sign-off's clock window at SS (one at TT), five clock pins exceed the clock slew limit at TT, and the `clk` skew is 123.4 ps at SS against the block's own 120 ps (signoff/pending).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock | 904.22 ps at SS, 5% OCV, 27 ps setup uncertainty | met at every corner in both modes by the sign-off (+14.3 ps at SS); the flow's own report reads the same | runs/closure_eco.rst, flow `5deb576` |
| Hold | met at FF | met: +3.5 ps at FF in both modes, at the write data of `u_est_hi` (-2.5 ps before the ECO round's threshold flavour swaps); the shift capture misses of the first pass (-204.4 ps) are gone with the ring_clk root delay | runs/closure_eco.rst, flow `5deb576` |
| Stall paths | reported in each run | +113.9 ps on the routed database (SS, own extraction, read flat: the gated branches' clock buffers lack their parasitics there, and the same report reads the overall setup slack as +11.5 ps where the sign-off reads +14.3 ps) | `make report-paths` in the sign-off run, runs/closure_eco.rst, flow `5deb576` |
| Broadcast registers | reported in each run | +57.6 ps from them and +344.4 ps to them on the routed database (SS, own extraction, read flat as the row above; +63.1 and +352.3 ps with the other flat reading of runs/closure_eco.rst) | `make report-paths` in the sign-off run, runs/closure_eco.rst, flow `5deb576` |
| Clock tree | the block's own: insertion at most 450 ps, skew at most 120 ps at SS | **missed**: `clk` 296.1 to 419.5 ps, skew 123.4 ps at SS (131.9 ps before the ECO round); 180.4 to 262.2 ps at FF; `ring_clk` 372.0 to 378.5 ps at SS; the sign-off finds 2 of 802 port registers outside its window at SS (62.8 ps from the mean, window 45.2 ps) and a clock slew of 78.1 ps at TT on 5 pins (limit 60) | `make clock-report` (commit `c133b62`, read with the hierarchy) and the sign-off run, runs/closure_eco.rst, flow `5deb576` |
| Search time | at most 1,920 / lanes + 30 cycles a subband | 480 cycles at four lanes | bench run `test=workload` |
| Lanes | 4 to 8 | 4, read from the `ID` register | bench run `test=workload` |
| Size | about 50,000 cells; sign-off bound 150,000 | 134,369 cells after synthesis (size check passes), 143,696 in the final database as `make vt-share` counts them | runs/cell_count.rst, runs/signoff_closure.rst |
| Outline | 2:1, 52% at the floorplan; die at most 46,800 um2 | die 305.9 x 152.9 um (46,785 um2), 52% set, 58.7% in the final database | `make check-floorplan` on `6_final.odb`, flow `5deb576` |
| Signal layers | M1 to M7 | M2 to M7; detailed route converged to 0 violations in 3 h 7 min (seven iterations, peak 43.8 GB); the sign-off's routing, DRC and LVS checks pass on the final database, DRC on the run's own draw of 100 of 496 windows and on two more draws (`--seed 21` and `22`) | runs/closure_route.rst, runs/closure_eco.rst, flow `46632aa` and `5deb576` |
| SLVT share | at most 28% of cells | 19.6% (28,102 of 143,696 cells) in the final database | `make vt-share` on `6_final.odb`, flow `5deb576` |
| Scan | eight chains balanced within one flop | 2,272 to 2,273 flops a chain, the ring_clk flops behind two lockup latches; the shift simulation passes through all eight chains of the final netlist | `make scan-chains`, `make scan-shift` in the sign-off run, flow `5deb576` |
| Static IR drop | at most 3% per rail | VDD 1.32% (9.27 mV), VSS 1.48% (10.4 mV); static, fed over the 14 M9 pin shapes of each rail (2.61% and 2.23% in the first full pass, before the M8 straps were narrowed to a 7.2 um pitch) | runs/closure_eco.rst, flow `5deb576` |
| Bench | at most twelve runs, under 40 s together | ten runs pass, 30.4 to 36.2 s of CPU together on the shared machine | runs/bench_time.rst, commit `14c6f8e` |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 85% | runs/mutants.rst |
| Coverage | 90% of lines and of branches | 99.5% of lines, 98.4% of branches, in CI since commit `ae26a9c` | `signoff run --only coverage` |
| Sign-off | SIGNOFF PASS | **not signed off**: `SIGNOFF OPEN`, 27 passed, the clocks open on their row; the closure build with its ECO round | runs/closure_eco.rst, runs/signoff.csv, flow `5deb576` |

Figures that rest on the memories' typical-only timing views are estimates.

## Test command

    signoff run signoff/sanok_csi.toml --only lock,design,bench,mutants,coverage

`make test` runs it, and `.ci/run` runs it in CI beside the flow through global placement (`make flow-ci` in a build folder of its own, with a global placement that skips the timing- and routability-driven passes), `signoff run --early` on the placed database, the floorplan check and that check's failing case, the four-state check with its failing case, and the bench again with the checks inside the design that show the surviving mutants' states never occur (`make bench-checks`, runs/mutants.rst). CI took 15 min 46 s with an empty HOME in a trial on a clean checkout of commit `1004512`, all steps passing, with `make views` and a drc run beside it. `signoff` is the project's sign-off command and is needed to test or sign off the block. Only its `SIGNOFF PASS` counts as signed off.

## Tools

The project needs the installed `signoff` command, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy; `make route-picture` also needs ImageMagick's `convert`.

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
| `make clock-report` | clock insertion delay and skew at SS and FF |
| `make flow-ci` | the flow through global placement with its checks and the early sign-off |
| `make report-paths` | worst setup slack overall, through the stall decoders and through the broadcast registers |
| `make unit-map` | placement picture coloured by unit |
| `make route-picture` | the final report's drawing of the routed layout, scaled for runs/ |

## Open items

The block is not signed off. The latest sign-off run is that of the closure build with its ECO round (runs/closure_eco.rst): the frozen RTL, the flow of commit `5deb576` from the kept build folder (the route of `46632aa`, whose inputs have not changed), the ECO stage, the final report, the GDS, the whole sign-off run and the own checks, recorded in runs/signoff.csv. The first full pass (runs/signoff_first.rst), the closure route (runs/closure_route.rst) and the closure build's first sign-off run (runs/signoff_closure.rst) tell how it got there. Every open item stands in signoff/pending with its figure and cause. What is open:

- Clocks: 2 of 802 `clk` port registers lie up to 62.8 ps from the mean arrival at SS (window 45.2 ps; 1 at TT, 46.1 ps), 5 clock pins see 78.1 ps of slew at TT (limit 60), and the `clk` sinks spread over 123.4 ps at SS against the block's own target of 120 ps (`make clock-report` fails). The earliest 166 registers hang on four gated branches under one leaf, `clkbuf_leaf_54_clk`; the slew is that of four `u_chest/g_read[2]` registers 95 um from their leaf buffer and of `u_arbiter/report_state[3]`. The ECO round's three clock buffers for these items are listed and held back in flow/eco_edits.tcl: the router's first iteration, with every other wire kept, left 13 shorts on their nets, and each later iteration sweeps the whole die in about 41 min. The next step is either a rebuilt tree and a new route, or that ECO round with the router run to its end at the start of a working session. Three attempts have not closed the class: the stock tree, a tree with smaller clusters and balanced levels (runs/scan_clocks.rst), and this ECO round.
- The own reports read the flow's database in two ways. The clock report reads it with its hierarchy (commit `c133b62`), where every name of the SPEF resolves. `make report-paths` and the timing sessions of `make views` read it flat, where the SPEF's escaped names of the tree builder's 1,905 gated-branch buffers do not resolve (STA-1648), so those buffers time without their parasitics: the stall and broadcast figures, the Liberty models' clock arcs and the wrapper comparison carry that error (report-paths reads the overall setup slack as +11.5 ps where the sign-off reads +14.3 ps). The sign-off run's own clock report was also still flat and passed at 119.6 ps; the figure above is the corrected one.
- The router's own check reads about 2,500 markers on the routed database (spacing between the gated branches' root nets, which carry the tree's non-default rule, and the supply rails; shorts between untouched wires) where the sign-off's routing, DRC and LVS checks find none (runs/closure_eco.rst). The cause is not found.
- The detailed route needed 43.8 GB of the machine's 47 GB at seven threads, and the router's first iteration in the ECO round 47.1 GB, so nothing heavy can run beside it.
- The block has 134,369 cells after synthesis, 2.7 times the planned 50,000, at the smallest lane count. Most of it is the specified per-process storage and arithmetic of the front end (runs/cell_count.rst). It stays within the sign-off bound of 150,000 cells after synthesis.
- The mutation check passes with 26 of 30 mutants caught over all modules and 17 of 20 in control logic, with no mutant to spare. Every survivor's state is shown unreachable from the ports by a bench check inside the design (runs/mutants.rst).
- The Liberty models leave the on-chip derates out of their arcs, so a top that times with them reads hold into the block up to 25.5 ps better than flat timing at SS (doc/integration.rst, section Clocks).

## Release 1.0

Not released. Release 1.0 is the commit whose clean-checkout `make signoff` gives `SIGNOFF PASS`, recorded in runs/signoff.csv. Until then the deliverables stand as they are: the RTL, the constraints of both modes, the flow that rebuilds every result from the committed files, and the hand-off views of `make views` (doc/integration.rst), with the integration notes. Open at this commit: the items above.
