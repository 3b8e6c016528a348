# Sanok-CSI

Sanok-CSI is the CSI process manager and estimator of an LTE-Advanced handset modem. It takes post-FFT resource elements for four receive antennas, measures the channel and the interference of up to four CSI processes, searches the eight-port dual codebook in parallel lanes, and reports rank, PMI and CQI on a 64-bit stream, lending its search core to the process whose report is due first. A 256-bit LLR bus of the modem passes through it in exactly two cycles. The block is hardened in ASAP7 as one flat macro, `sanok_csi`, at 1105.92 MHz, with five SRAM macros.

![Routed layout of the closure build](runs/closure_routed.png)

The routed layout of the closure build (runs/closure_route.rst, flow `bcf5068`) as the flow's final report draws it: the detailed route converged with no violation. runs/signoff_first_units.png shows the first full pass's database, whose placement the closure build repeats closely, in the same colours as coloured by unit: extractor orange, estimator vermilion, covariance accumulator pink, former blue, broadcast light blue, lanes green, selector yellow, arbiter and report unit brown, register bank and ring node purple, LLR stages red in their two fences, memories dark grey.

## Targets and results

RTL frozen at commit `0732cec`. Figures from the flow at that RTL; the stage and commit of each are named. The latest sign-off run is that of the closure build (runs/signoff_closure.rst, flow `bcf5068`, the route of `46632aa` kept), recorded in runs/signoff.csv. **The block is not signed off**: hold at FF misses by 2.5 ps on five endpoints and the clock tree misses the port window and the clock slew limit on a few pins (signoff/pending); the crossings entry that the run lacked is added since (commit `35f8eba`) and not yet judged by a full run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock | 904.22 ps at SS, 5% OCV, 27 ps setup uncertainty | met at every corner in both modes by the sign-off; +14.3 ps at SS in the flow's own report from the same extraction | runs/signoff_closure.rst, flow `bcf5068` |
| Hold | met at FF | **missed**: -2.5 ps at FF on 5 endpoints in both modes, the write data of `u_est_hi`, with the ECO repair held back; the shift capture misses of the first pass (-204.4 ps) are gone with the ring_clk root delay | runs/signoff_closure.rst, flow `bcf5068` |
| Stall paths | reported in each run | +113.9 ps on the routed database (SS, own extraction) | `make report-paths` in the sign-off run, runs/signoff_closure.rst, flow `bcf5068` |
| Broadcast registers | reported in each run | +63.1 ps from them and +352.3 ps to them on the routed database (SS, own extraction) | `make report-paths` in the sign-off run, runs/signoff_closure.rst, flow `bcf5068` |
| Clock tree | the block's own: insertion at most 450 ps, skew at most 120 ps at SS | **missed**: `clk` 296.1 to 428.0 ps, skew 131.9 ps at SS; `ring_clk` 372.0 to 378.5 ps; the sign-off finds 2 of 802 port registers outside its window at SS (62.9 ps from the mean) and a clock slew of 78.1 ps at TT on 5 pins (limit 60) | `make clock-report` and the sign-off run, runs/signoff_closure.rst, flow `bcf5068` |
| Search time | at most 1,920 / lanes + 30 cycles a subband | 480 cycles at four lanes | bench run `test=workload` |
| Lanes | 4 to 8 | 4, read from the `ID` register | bench run `test=workload` |
| Size | about 50,000 cells; sign-off bound 150,000 | 134,369 cells after synthesis (size check passes), 143,696 in the final database as `make vt-share` counts them | runs/cell_count.rst, runs/signoff_closure.rst |
| Outline | 2:1, 52% at the floorplan; die at most 46,800 um2 | die 305.9 x 152.9 um (46,785 um2), 52% set, 58.7% in the final database | `make check-floorplan` on `6_final.odb`, flow `bcf5068` |
| Signal layers | M1 to M7 | M2 to M7; detailed route converged to 0 violations in 3 h 7 min (seven iterations, peak 43.8 GB); the sign-off's routing, DRC (100 of 496 windows) and LVS checks pass | runs/closure_route.rst, runs/signoff_closure.rst, flow `46632aa` and `bcf5068` |
| SLVT share | at most 28% of cells | 19.6% (28,131 of 143,696 cells) in the final database | `make vt-share` on `6_final.odb`, flow `bcf5068` |
| Scan | eight chains balanced within one flop | 2,272 to 2,273 flops a chain, the ring_clk flops behind two lockup latches; the shift simulation passes through all eight chains of the final netlist | `make scan-chains`, `make scan-shift` in the sign-off run, flow `bcf5068` |
| Static IR drop | at most 3% per rail | VDD 1.32% (9.27 mV), VSS 1.48% (10.4 mV); static, fed over the 14 M9 pin shapes of each rail (2.61% and 2.23% in the first full pass, before the M8 straps were narrowed to a 7.2 um pitch) | runs/signoff_closure.rst, flow `bcf5068` |
| Bench | at most twelve runs, under 40 s together | ten runs pass, 30.4 to 36.2 s of CPU together on the shared machine | runs/bench_time.rst, commit `14c6f8e` |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 85% | runs/mutants.rst |
| Coverage | 90% of lines and of branches | 99.5% of lines, 98.4% of branches, in CI since commit `ae26a9c` | `signoff run --only coverage` |
| Sign-off | SIGNOFF PASS | **not signed off**: `SIGNOFF FAIL`, 21 passed; closure build, slack and clocks open on their rows, crossings failed (its entry added since); routing, drc, lvs and electrical had nothing failing and their rows are removed | runs/signoff_closure.rst, runs/signoff.csv, flow `bcf5068` |

Figures that rest on the memories' typical-only timing views are estimates.

## Test command

    signoff run signoff/sanok_csi.toml --only lock,design,bench,mutants,coverage

`make test` runs it, and `.ci/run` runs it in CI beside the flow through global placement (`make flow-ci` in a build folder of its own, with a global placement that skips the timing- and routability-driven passes), `signoff run --early` on the placed database, the floorplan check and that check's failing case, the four-state check with its failing case, and the bench again with the checks inside the design that show the surviving mutants' states never occur (`make bench-checks`, runs/mutants.rst). CI took 14 min 43 s with an empty HOME in a trial on a clean checkout of commit `3377e97`, all steps passing, with a sign-off run beside it. `signoff` is the project's sign-off command and is needed to test or sign off the block. Only its `SIGNOFF PASS` counts as signed off.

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

The block is not signed off. The latest sign-off run is the closure build's (runs/signoff_closure.rst): the frozen RTL, the flow of commit `bcf5068` from the kept build folder (the route of `46632aa`), the final report, the GDS, the whole sign-off run and the own checks, recorded in runs/signoff.csv. The first full pass (runs/signoff_first.rst) and the closure route (runs/closure_route.rst) tell how it got there. Every open item stands in signoff/pending with its figure and cause. What is open:

- Hold at FF misses by 2.5 ps on 5 endpoints, the write data of `u_est_hi`, in both modes. The global route's repair met hold with 10 ps on its estimate, and the extracted route lost 12.5 ps there. The ECO stage's repair (5 hold buffers) is held back in flow/eco.tcl: its reroute of 481 nets worked over the whole die for 44 min in its first iteration, left 3,684 violations on a clean database and peaked at 47.4 GB, more than the machine has free (runs/closure_route.rst). The flow's own timing equals the sign-off's (-2.5 ps on the same path).
- Clocks: 2 of 802 `clk` port registers lie up to 62.9 ps from the mean arrival at SS (window 45.2 ps), 5 clock pins see 78.1 ps of slew at TT (limit 60), and the `clk` sinks spread over 131.9 ps at SS against the block's own target of 120 ps (`make clock-report` fails). The tree balances the lanes' gated and free branches coarsely: the earliest sinks are `u_lane[1]`'s lead registers, the latest `u_lane[2]`'s products.
- Crossings: the run failed on the resets' crossings under the shift mode's tester clocks, which had no configuration entry. The entry is added (commit `35f8eba`), and a crossings run on the same database passes; not yet judged by a full run.
- The drc check judged one draw of 100 of the die's 496 windows; the two more draws with other `--seed` values on the final GDS have not run.
- The ECO round's reroute must become incremental (cells other than the repair's locked around the detailed placement, the reroute at the route's thread count, the cause of the whole-die first iteration found), or the repair before the route must keep more hold margin at the memories' write data. Either fixes the hold miss; the clock tree fix needs a new tree and route in any case, so the next build carries both.
- The detailed route needed 43.8 GB of the machine's 47 GB at seven threads (43.4 GB at eight in the first full pass), so nothing heavy can run beside it.
- The block has 134,369 cells after synthesis, 2.7 times the planned 50,000, at the smallest lane count. Most of it is the specified per-process storage and arithmetic of the front end (runs/cell_count.rst). It stays within the sign-off bound of 150,000 cells after synthesis.
- The mutation check passes with 26 of 30 mutants caught over all modules and 17 of 20 in control logic, with no mutant to spare. Every survivor's state is shown unreachable from the ports by a bench check inside the design (runs/mutants.rst).
- The Liberty models leave the on-chip derates out of their arcs, so a top that times with them reads hold into the block up to 25.5 ps better than flat timing at SS (doc/integration.rst, section Clocks).

## Release 1.0

Not released. Release 1.0 is the commit whose clean-checkout `make signoff` gives `SIGNOFF PASS`, recorded in runs/signoff.csv. Until then the deliverables stand as they are: the RTL, the constraints of both modes, the flow that rebuilds every result from the committed files, and the hand-off views of `make views` from the closure build's final database (not signed off; every read-back check passes and catches its planted fault), with the integration notes in doc/integration.rst. Open at this commit: the items above.
