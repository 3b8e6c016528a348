# Sanok-CSI

Sanok-CSI is the CSI process manager and estimator of an LTE-Advanced handset modem. It takes post-FFT resource elements for four receive antennas, measures the channel and the interference of up to four CSI processes, searches the eight-port dual codebook in parallel lanes, and reports rank, PMI and CQI on a 64-bit stream, lending its search core to the process whose report is due first. A 256-bit LLR bus of the modem passes through it in exactly two cycles. The block is hardened in ASAP7 as one flat macro, `sanok_csi`, at 1105.92 MHz, with five SRAM macros.

![Routed layout of the first full pass, with the router's violation markers](runs/signoff_first_routed.png)

The routed layout of the first full pass as the flow's final report draws it; the white crosses are the violations that the stopped detailed route left. runs/signoff_first_units.png shows the same database coloured by unit: extractor orange, estimator vermilion, covariance accumulator pink, former blue, broadcast light blue, lanes green, selector yellow, arbiter and report unit brown, register bank and ring node purple, LLR stages red in their two fences, memories dark grey.

## Targets and results

RTL frozen at commit `0732cec`. Figures from the flow at that RTL; the stage and commit of each are named. The first full pass (runs/signoff_first.rst) ran the flow of commit `66dfb69` from an empty build folder to GDS and the whole sign-off run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock | 904.22 ps at SS, 5% OCV, 27 ps setup uncertainty | sign-off at SS with maximum RC: -4.5 ps on 2 of 55,710 endpoints in `func` (the covariance accumulator's byte products), ECO repair off; the own report, read from the same SPEF, gives -4.51 ps (runs/timer_agreement.rst) | runs/signoff_first.rst, flow `66dfb69` |
| Hold | met at FF | sign-off of the first pass: met in `func` at SS, TT and FF; in `shift`, -204.4 ps at SS and -139.9 ps at FF on 30 capture paths from the ring node into the register bank, since fixed by delaying the ring_clk tree (+15.8 ps at SS and +0.5 ps at FF in a placement estimate, runs/scan_clocks.rst) | runs/signoff_first.rst |
| Stall paths | reported in each run | +120.6 ps on the routed database (SS, from the final report's SPEF) | runs/timer_agreement.rst, flow `66dfb69` |
| Broadcast registers | reported in each run | +21.7 ps from them and +252.6 ps to them on the routed database (SS, from the final report's SPEF) | runs/timer_agreement.rst, flow `66dfb69` |
| Clock tree | the block's own: insertion at most 450 ps, skew at most 120 ps at SS | routed, from the final report's SPEF: 301.1 to 396.9 ps, skew 95.8 ps at SS; 180.1 to 245.0 ps, skew 64.9 ps at FF; `ring_clk` 102.3 to 115.9 ps at SS | `make clock-report` on the first pass's `6_final.odb`, runs/timer_agreement.rst |
| Search time | at most 1,920 / lanes + 30 cycles a subband | 480 cycles at four lanes | bench run `test=workload` |
| Lanes | 4 to 8 | 4, read from the `ID` register | bench run `test=workload` |
| Size | about 50,000 cells; sign-off bound 150,000 | 134,369 cells after synthesis (size check passes), 142,774 in the final database as `make vt-share` counts them | runs/cell_count.rst, runs/signoff_first.rst |
| Outline | 2:1, 52% at the floorplan | die 305.9 x 152.9 um, 52% set, 58.0% in the final database | `make check-floorplan` on `6_final.odb` |
| Signal layers | M1 to M7 | global route on M2 to M7 without overflow (25.3% usage) and with every non-default rule kept; detailed route stopped in its third iteration with 3,977 violations after the second (4,834 in the first full pass) | runs/closure_route.rst, flow `46632aa` |
| SLVT share | at most 28% of cells | 19.8% in the first pass's final database; 19.6% after the closure build's global route | `make vt-share` on `6_final.odb` and `5_1_grt.odb`, runs/closure_route.rst |
| Scan | eight chains balanced within one flop | 2,272 to 2,273 flops a chain, the ring_clk flops behind two lockup latches; the shift simulation passes through all eight chains of the final netlist | `make scan-chains`, `make scan-shift` on `6_final`, runs/signoff_first.rst |
| Static IR drop | at most 3% per rail | VDD 2.61% (18.3 mV), VSS 2.23% (15.6 mV), worst at the Gram memory; static, at 77.7 mW, fed over the 14 M9 pin shapes of each rail | runs/signoff_first.rst |
| Bench | at most twelve runs, under 40 s together | ten runs pass, 30.4 to 36.2 s of CPU together on the shared machine | runs/bench_time.rst, commit `14c6f8e` |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 85% | runs/mutants.rst |
| Coverage | 90% of lines and of branches | 99.5% of lines, 98.4% of branches, in CI since commit `ae26a9c` | `signoff run --only coverage` |
| Sign-off | SIGNOFF PASS | first full pass: SIGNOFF FAIL, 22 checks passed; routing, drc, lvs, slack, clocks and electrical failed, each in signoff/pending | runs/signoff_first.rst, runs/signoff.csv |

Figures that rest on the memories' typical-only timing views are estimates.

## Test command

    signoff run signoff/sanok_csi.toml --only lock,design,bench,mutants,coverage

`make test` runs it, and `.ci/run` runs it in CI beside the flow through global placement (`make flow-ci` in a build folder of its own, with a global placement that skips the timing- and routability-driven passes), `signoff run --early` on the placed database, the floorplan check and that check's failing case, the four-state check with its failing case, and the bench again with the checks inside the design that show the surviving mutants' states never occur (`make bench-checks`, runs/mutants.rst). CI took 15 min 52 s with an empty HOME in a trial on a clean checkout of commit `b419911`, with nothing else running. `signoff` is the project's sign-off command and is needed to test or sign off the block. Only its `SIGNOFF PASS` counts as signed off.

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

The block is not signed off. The first full pass (runs/signoff_first.rst) took the frozen RTL from an empty build folder through the clock tree, global and detailed routing, the final report and the GDS, and ran the whole sign-off run and the own checks on the result: `SIGNOFF FAIL`, with 22 checks passed and routing, drc, lvs, slack, clocks and electrical failed (FAIL rather than OPEN, because the pending list was begun only while the run was under way, with two of those rows). Every failing item stands in signoff/pending with its figure and cause. What is open:

- The detailed route was stopped after two iterations in the first full pass so that the route and the whole sign-off run fit one working session. It left 4,834 violations, 2,622 of them on M2, a third of them in the estimator's north-west corner, which the placer's routability mode had packed to 0.84 of the row area. They fail the routing check, reach the GDS as DRC markers, and give LVS 139 shorts, one of which joins VDD, VSS and two of the estimator's clock root nets. The placement now runs without that mode (0.67 in the corner, no clock net loses its non-default rule in the global route, runs/place_routability.rst) and the router runs to its own iteration limit. The closure build's route (runs/closure_route.rst) reached 3,977 violations after two iterations and was stopped in the third, 2 h 15 min in, without a routed database, so that the work could land; the next route starts at the beginning of a working session.
- The ECO stage wrote the database after an extraction, which dropped every patch wire of the router. In the recorded run that gave 30,906 minimum-area routing markers, 33,102 V1 enclosure DRC markers and 25 M2 shapes missing from the GDS. With the fix (commit `de924dc`) the same route gives 3,968 routing violations, 383 DRC markers in 11 rule sets and 154 LVS shorts, no shape missing. The 208 M6.W.2 and 24 V7.M7.EN.1 markers were the power grid's stacked vias under 1.6 um M8 straps; the straps are now 0.6 um wide (runs/grid_stacks.rst), measured on the floorplan database but not yet judged by the deck. The other markers are the stopped route's.
- The ECO repair was off in the recorded run, so setup missed by 4.5 ps on 2 endpoints at SS and 77 pins exceeded the 320 ps slew limit at SS. The own report first read the same database 127.8 ps better than the sign-off, because the timer never reads an extraction made in its own session (runs/timer_agreement.rst). The flow, the ECO stage and the own reports now read a SPEF and give the sign-off's figures, and the ECO repair is on. On a copy of the recorded route it repaired both misses and the slew up to the reroute; the reroute and a sign-off run of its result have not yet run.
- Hold in `shift` missed by 204.4 ps at SS on 30 endpoints from the ring node's write data to the register bank. These are real capture paths, since one tester clock drives both domains in test, and the ring_clk tree clocked the ring node about 290 ps ahead of the bank. The ring_clk tree is now delayed at its root to the bank's arrival, which gave +15.8 ps at SS and +0.5 ps at FF in a placement estimate (runs/scan_clocks.rst); `func` holds `scan_en` at 0 and `shift` leaves it free. Not yet judged by a sign-off run.
- Nine scan ports (`scan_in[6]`, `scan_out[0]` to `scan_out[7]`) reached their flip-flops without a buffer in the recorded run. The scan stitching now puts a `BUFx4` at every scan port.
- Clocks: the lockup latch `scan_lockup_5_2` saw a 225.1 ps clock slew at TT against the limit of 60 ps, because it was placed at the next segment, far from its launching flop's leaf net, and 4 port registers lay 45.3 ps from the mean clock arrival at SS, 0.1 ps over the bound, when every register counted as a port register through `scan_en`. The latches now sit beside their launching flops (19.9 ps at SS in a placement estimate) and `func` holds `scan_en` at 0. Not yet judged by a sign-off run.
- The ECO stage printed the routed slack in the wrong unit in the recorded run (seconds as picoseconds), fixed since commit `37a1bf1`.
- The block has 134,369 cells after synthesis, 2.7 times the planned 50,000, at the smallest lane count. Most of it is the specified per-process storage and arithmetic of the front end (runs/cell_count.rst). It stays within the sign-off bound of 150,000 cells after synthesis.
- The mutation check passes with 26 of 30 mutants caught over all modules and 17 of 20 in control logic, with no mutant to spare. The survivors and why they survive are listed in runs/mutants.rst.
- The SLVT share is measured (`make vt-share`, 19.8% in the final database) but not limited by the flow.
- The detailed route needed 43 GB of the machine's 47 GB at eight threads, so it now runs at seven, and nothing heavy can run beside it.
