# Sanok-CSI

Sanok-CSI is the CSI process manager and estimator of an LTE-Advanced handset modem. It takes post-FFT resource elements for four receive antennas, measures the channel and the interference of up to four CSI processes, searches the eight-port dual codebook in parallel lanes, and reports rank, PMI and CQI on a 64-bit stream, lending its search core to the process whose report is due first. A 256-bit LLR bus of the modem passes through it in exactly two cycles. The block is hardened in ASAP7 as one flat macro, `sanok_csi`, at 1105.92 MHz, with five SRAM macros.

![Placement coloured by unit](runs/place_lanes4_second_units.png)

Colours: extractor orange, estimator vermilion, covariance accumulator pink, former blue, broadcast light blue, lanes green, selector yellow, arbiter and report unit brown, register bank and ring node purple, LLR stages red in their two fences, memories dark grey.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock | 904.22 ps at SS, 5% OCV, 27 ps setup uncertainty | WNS -7.7 ps, TNS -15.3 ps after placement and its repair stage, with ideal clocks and placement parasitics; not yet routed | runs/place_lanes4_second.rst |
| Placed slack of the trial netlist | no worse than -45 ps | -7.7 ps | runs/place_lanes4_second.rst |
| Hold | met at FF | not yet judged: no clock tree (9.79 ps at SS on ideal clocks) | runs/place_lanes4_second.rst |
| Stall paths | reported in each run | +247.5 ps | runs/place_lanes4_second.rst |
| Broadcast registers | reported in each run | +101.0 ps | runs/place_lanes4_second.rst |
| Search time | at most 1,920 / lanes + 30 cycles a subband | 480 cycles at four lanes | bench run `test=workload` |
| Lanes | 4 to 8 | 4, read from the `ID` register | bench run `test=workload` |
| Size | about 50,000 cells | 134,369 cells after synthesis, with four lanes | runs/cell_count.rst, runs/place_lanes4_second.rst |
| Outline | 2:1, 52% at the floorplan | die 305.9 x 152.9 um, 52% set, 55.3% after placement | runs/place_lanes4_second.rst |
| Signal layers | M1 to M7 | global route on M2 to M7 without overflow, M7 at 0.4% | runs/place_lanes4_second.rst |
| SLVT share | at most 28% of cells | 20.7% | runs/place_lanes4_second.rst |
| Static IR drop | at most 3% per rail | not yet run | |
| Scan | eight balanced chains | every flop swapped for an SDFH cell (18,177), chains not yet stitched | runs/place_lanes4_second.rst |
| Bench | at most twelve runs, under 40 s together | ten runs pass, 59 s together on an idle machine | `signoff run --only bench` at commit dcde8db |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 85% | runs/mutants.rst |
| Coverage | 90% of lines and of branches | 99.5% of lines, 98.4% of branches (not yet part of CI) | `signoff run --only coverage` at commit 29d6d3f |
| Sign-off | SIGNOFF PASS | not yet run on a routed design | |

Figures that rest on the memories' typical-only timing views are estimates.

## Test command

    signoff run signoff/sanok_csi.toml --only lock,design,bench,mutants

`make test` runs it, and `.ci/run` runs it in CI together with the flow through global placement (`make flow-ci`), `signoff run --early` on the placed database, the floorplan check and that check's failing case. `signoff` is the project's sign-off command and is needed to test or sign off the block. Only its `SIGNOFF PASS` counts as signed off.

## Tools

The project needs the installed `signoff` command, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy.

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
| `doc/` | the plan (specification), the interface manual, the design review and the flow |
| `runs/` | run records, pictures and the table of runs |

## Make targets

| Target | Result |
|---|---|
| `make test` | the test command above |
| `make bench` | every bench run with Verilator, by `scripts/run_bench.sh` |
| `make lint` | Verilator lint of the RTL |
| `make fourstate` | four-state Icarus simulation: no control output unknown after reset |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place` | the flow stages, into `build/sanok_csi/` |
| `make flow-ci` | the flow through global placement with its checks and the early sign-off |
| `make report-paths` | worst setup slack overall, through the stall decoders and through the broadcast registers |
| `make unit-map` | placement picture coloured by unit |

## Open items

The block is not signed off. What is not done yet:

- Scan chain stitching, the clock tree, routing, fill and GDS, and the whole sign-off run with its own scripts (scan shift simulation, clock skew and insertion delay) have not been run. Hold at FF, IR drop, DRC and LVS are therefore unjudged.
- The block has 134,369 cells, 2.7 times the planned 50,000, at the smallest lane count. Most of it is the specified per-process storage and arithmetic of the front end (runs/cell_count.rst). It stays within the sign-off bound of 150,000 cells.
- The mutation check passes with 26 of 30 mutants caught over all modules and 17 of 20 in control logic. The survivors and why they survive are listed in runs/mutants.rst.
- The bench's ten runs take 59 s together on an idle machine, over the 40 s asked of them. The `window` run takes 25 s, most of it a final comparison of every `u_cov` and `u_rpt` word by about 2,500 register reads over the 122.88 MHz ring, and the `workload` run 11 s. The window run is what lifts the mutation check over its bar. The simulation became several times slower when the products were rebuilt in carry-save form for timing: the workload run took 1.5 s before and takes 11 s now.
- CI took 42 minutes in a trial on a clean checkout, most of it the mutation check and the timing-driven global placement of 134,000 cells, against an aim of 20 minutes.
- The SLVT share is measured after placement (`make vt-share`) but not limited by the flow.
