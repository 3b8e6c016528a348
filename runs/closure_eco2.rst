Closure build: ECO round with the clock buffers routed
=====================================================

The ECO round of runs/closure_eco.rst closed hold and left the clocks open: its three clock buffers were held back because the detailed router's first iteration on the edited database read 2,562 markers and its later iterations looked too slow for one working session. This round finds the cause of those markers, routes the three buffers with the router run to its own limit, and runs the sign-off again. It edits the same routed database (``5_route.odb`` of ``46632aa``, kept in the build folder; no input of the route has changed). Commits ``f8a61c1`` and ``f377a00``.

The router's markers on the kept wires
--------------------------------------

In the round of ``badff5d`` (runs/closure_eco.rst) the router's first iteration left 2,562 markers on a database whose route had converged to none and which the sign-off's routing, DRC and LVS checks pass. Sorted by the nets that each marker names (``5_eco_drc.rpt`` of that run): 1,953 spacing markers between a clock net and ``VDD`` or ``VSS`` on M1 and M2, 336 more spacing markers between a clock net and another net, and 66 shorts and 36 end-of-line markers between nets that the round did not touch. The clock nets are the root nets of the tree's branches. 719 nets of the database carry the tree builder's non-default rules (``CTS_NDR_*``), which double the spacing on every layer (36 nm on M1 to M3, 48 nm on M4 and M5). The spacing markers are boxes of a few tens of nm, most of them in pairs on M1 and M2 at the same place, which fits the vias where those nets reach their cells' pins, next to the rails; which shapes the router read against the rule was not traced further. The rule is the tree builder's routing preference, not a rule of the kit's deck, and the sign-off does not judge it. The test of the cause is the run below: with the rule taken off, the same first iteration read 31 markers.

``f8a61c1`` takes the rule off those 719 nets in the ECO stage, just before the router (FLW-0966), and runs the router to its own iteration limit (64, as in the route stage). The stage writes the routed database, then fails (FLW-0968) if the router's report holds any marker.

=========================  ================================  ================================
Router, ECO round          rule kept (``badff5d``)           rule taken off (``f8a61c1``)
=========================  ================================  ================================
Pin access                 8 min                             9 min 20 s
Iteration 0                41 min 16 s, 2,562 markers        17 min 47 s, 31 markers
Iteration 1                not run                           14 min 58 s, 0 markers
Router in all              --                                32 min 46 s, peak 46.1 GB
=========================  ================================  ================================

The router's rework after iteration 0 follows the kit's rules on every net, the clock nets included. The whole stage took 52 min 25 s (peak 47.2 GB), with the extraction before and after the edits.

The own reports' reading of the SPEF
------------------------------------

runs/closure_eco.rst held that the flow's database read flat (``read_db`` without ``-hier``) loses the gated branches' buffers with the SPEF in either form. That was found with the copy in the ``|`` form; with the SPEF as flow/extract.tcl writes it, it does not hold. On the final database of that round (``6_final.odb`` and ``6_final.spef`` of the rebuild at ``40182d9``), at SS, both readings gave no STA-1648, left only the 1,472 drivers without a load unannotated, read setup +14.32 ps and hold +16.88 ps, and read the ``clk`` registers' arrivals as 296.1 to 419.5 ps (skew 123.4 ps) at the same registers. The views' SPEF read flat gave the same. So the figures of the flat reports run with the SPEF as written are right: the stall and broadcast lines of runs/closure_eco.rst read at ``c133b62`` (+113.9, +63.1 and +352.3 ps), and the views' Liberty models and wrapper comparison. Those of the sign-off run of that record (+113.9, +57.6 and +344.4 ps) and its flat clock report (119.6 ps) read the ``|`` copy and are not. flow/report_paths.tcl and flow/clock_report.tcl now say so in their comments. flow/extract.tcl said that a flat reading loses those names in either form: it is an input of the ECO and final stages, so its comment was corrected only after the release run, in a commit of its own that the kept build folder was not rebuilt from.

A first selection by the hierarchy's names was tried in flow/report_paths.tcl and not kept: with ``read_db -hier`` the timer names this database's cells by the last level only (``u_stall_bcast/rst_q$_DFF_P_`` reads as ``rst_q$_DFF_P_``), which is why a hierarchical reading selected 42 stall cells of 100. Chosen by their names in the database instead, it selected the same 100 stall and 424 broadcast cells as the flat reading.

Runs of the ECO stage
---------------------

Each run read the closure route's ``5_route.odb`` afresh (``make eco`` inside ``make signoff``, eight threads) and made every edit of flow/eco_edits.tcl: the 81 threshold flavour swaps of runs/closure_eco.rst first (all 144,305 nets kept their wires), then the three clock buffers, placed with every other cell locked, and the six nets whose pins changed rerouted.

=========  ==========================================================  ================================================================
Commit     Round                                                       Outcome
=========  ==========================================================  ================================================================
f8a61c1    all edits, the split buffer of ``report_state[3]`` a        router 32 min 46 s, 0 markers; stage 52 min 26 s, peak 47.2 GB;
           regular-flavour ``BUFx12``                                  setup +14.3 ps, hold +1.5 ps; ``clk`` skew 120.1 ps at SS
f377a00    the same with that buffer in the low-threshold flavour      router 29 min 57 s (iteration 0 15 min 5 s, 31 markers;
                                                                       iteration 1 14 min 52 s, 0); stage 49 min 49 s, peak 47.0 GB;
                                                                       setup +14.3 ps, hold +1.5 ps; skew 112.1 ps at SS
=========  ==========================================================  ================================================================

::

  [INFO FLW-0940] routed: worst setup slack 14.3 ps, worst hold slack -2.5 ps, 0 slew and 0 capacitance violations
  [INFO FLW-0945] swapped: worst setup slack 14.3 ps, worst hold slack 3.5 ps, 144305 nets keep their wires
  [INFO FLW-0942] 6 nets rerouted: clknet_2_2__leaf_u_chest\/g_read\[2\].read_clk, clknet_leaf_265_clk_regs, clknet_leaf_54_clk, eco_clk_delay_leaf5419146, eco_clk_split_read219147, eco_clk_split_leaf26519148
  [INFO FLW-0966] non-default rule taken off 719 nets before the ECO route
  [INFO FLW-0969] ECO route: no marker left
  [INFO FLW-0943] after the ECO: worst setup slack 14.3 ps, worst hold slack 1.5 ps, 0 slew and 0 capacitance violations

The sign-off run of the first of them (``make signoff RECORD=1`` at ``f8a61c1``) was stopped about 20 min in, once its own clock report had failed: ``SS clk: 17947 sinks, insertion 313.3 to 433.4 ps (mean 365.4, limit 450), skew 120.1 ps (limit 120) FAIL``. The latest register was now ``u_arbiter/report_state[3]`` behind its new split buffer; the next latest, the ``u_lane[2]`` complex branch, read 419.5 ps. In a timing session on that final database (flat, the flow's SPEF, ``func``), the split buffer in the low-threshold flavour read that register at 425.4 ps and the skew at 112.1 ps, with setup, hold and the clock pins' slew at TT unchanged; the leaf 265 in that flavour as well read 106.2 ps but clocked ``u_gram`` 10.5 ps earlier and was not taken. ``f377a00`` makes that one change.

Hold at FF went from +3.5 to +1.5 ps. The worst hold path is now a scan path in both modes, ``u_lane[3].u_lane/second_sum_s[31]`` (QN) to ``u_lane[1].u_lane/complex_rank2`` (SI) with no cell between: the capturing register sits on the ``u_lane[1]`` tags branch, which the delay buffer after ``clkbuf_leaf_54_clk`` now clocks about 25 ps later. It was left as it is.

Timing on the final database of ``f8a61c1`` in the same sessions (flat, the flow's SPEF, ``func``; the port registers are the 804 that a constrained path joins to a port, whose offsets from the mean read about 1.13 times smaller than the sign-off's). The skew row is read with the split buffer already swapped in that session, as ``f377a00`` builds it; the other rows are the same either way:

=================================  ===================  ===================  ===================
Item                               SS                   TT                   FF
=================================  ===================  ===================  ===================
Earliest port register from mean   -20.8 ps             -16.6 ps             --
Latest port register from mean     +31.4 ps             +24.5 ps             --
Register skew                      112.1 ps             82.0 ps              72.4 ps
Worst clock pin slew               --                   57.5 ps              --
=================================  ===================  ===================  ===================

Sign-off runs
-------------

The sign-off run of ``f377a00`` (``make signoff RECORD=1`` from the kept build folder: the ECO stage above, the final report, FLW-0960 setup +14.3 ps and hold +1.5 ps, the GDS, the sign-off command at 12 jobs beside the own checks; 1 h 51 min in all, the sign-off command 2,969 s) passed 27 checks and every own check, and ended ``SIGNOFF FAIL`` on one item: ``fail pending/*: nothing fails under the pending row sanok_csi:clocks: remove the row``. Every clock item passed:

::

    port_skew/func/SS/clk      0.030453 ns (at most 0.045211), u_chest/g_accumulate[3].g_slot[1].value[7]$_DFF_P_/CLK at 0.3715, mean 0.3411; 0 of 802 port registers over
    port_skew/func/TT/clk      0.02434 ns (at most 0.045211), the same register; 0 of 802 over
    port_skew/func/FF/clk      0.021196 ns (at most 0.045211), u_chest/g_accumulate[3].g_slot[3].value[9]$_DFF_P_/CLK; 0 of 802 over
    slew/func/TT               57.547 ps (at most 60), u_extract/g_gold[1].product_low[9]$_DFFE_PP_/CLK; 0 of 18179 pins over
    slew/shift/TT              57.547 ps, the same pin
    port_skew/shift/SS/scan_clk  0.058332 ns (at most 0.5), u_arbiter/report_state[3]$_DFF_P_/CLK

The run recorded its figures in runs/signoff.csv (``3c69835``). The pending row was removed, and the next run is the one below.

The release run, ``make signoff RECORD=1`` at ``3c69835`` from the kept build folder (every flow stage up to date, since no input changed after the run above; the sign-off command at 12 jobs beside the own checks, 3,189 s to the last check, rtl)::

    SIGNOFF PASS sanok_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_search_lanes=4 bench_subband_search_cycles=480 synth_cells=1.3436e+05 die_area_um2=46785 core_area_um2=44137 cell_area_um2=20584 wire_length_um=8.6544e+05 power_mw=77.518 period_ns=0.90422 setup_slack_ns=0.014325 hold_slack_ns=0.001454 timed_endpoints=93590 exceptions=13 excepted_endpoints=120 max_delays_ns=0.9 search_overhead_cycles=0
    sign-off command exit 0, own checks exit 0

Every check passed with the items of the run above, among them::

    PASS  slack        36 of 36 items passed
            setup/func/SS 0.014325 ns, u_cov_acc/write_proc[1]$_SDFFE_PP0P_/QN to u_cov_acc/g_word[0].value[32]$_DFF_P_/D
            hold/func/FF 0.001454 ns, u_lane[3].u_lane/second_sum_s[31]$_DFF_P_/QN to u_lane[1].u_lane/complex_rank2$_DFF_P_/SI
            hold/shift/FF 0.001454 ns, the same path
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed   (0 violations, 0 shorts, 0 of 144,331 signal nets open)
    PASS  drc          3 of 3 items passed   (258 rules on the run's 100 windows)
    PASS  lvs          7 of 7 items passed   (0 shorts, 0 of 144,333 nets open)
    PASS  ir           2 of 2 items passed   (VDD 1.324%, 9.27 mV; VSS 1.48%, 10.4 mV)
    PASS  power        4 of 4 items passed   (77.52 mW at TT on the workload test)

runs/signoff.csv, renewed by the run with ``--record``, holds the same figures as after the run above, so the file did not change.

The sign-off command was then run with its release bars on the same final database, on its own (``signoff run signoff/sanok_csi.toml --release -j 12 --out build/signoff/release``; the sign-off inputs of ``3c69835``, with only documents edited beside it; the own checks are not part of it)::

    SIGNOFF PASS sanok_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 29th check is ``record``: the run's 18 main figures lie within 2% of runs/signoff.csv.

Own checks
----------

Both runs' own checks passed on the same final database. The clock report: ``clk`` 313.3 to 425.4 ps at SS (mean 365.4 ps, skew 112.1 ps against the block's 120 ps), 190.0 to 262.3 ps at FF (mean 221.7 ps, skew 72.4 ps); ``ring_clk`` 372.0 to 378.5 ps at SS, 222.1 to 228.7 ps at FF. The stall and broadcast lines, read flat with the SPEF as written::

    worst slack max 14.33
    stall worst setup slack 113.9 ps at u_extract/entry[3]$_DFFE_PP_/D
    broadcast (from) worst setup slack 63.1 ps at u_lane[1].u_lane/weight_difference[9]$_DFF_P_/D
    broadcast (to) worst setup slack 352.2 ps at u_lane[1].u_lane/input_valid$_SDFF_PP0_/D

SLVT share 19.6% (28,103 of 143,699 cells), utilization 58.7%; the scan chains (2,272 to 2,273 flops on each of 8 chains) and the shift simulation through all eight chains of the final netlist pass; the four-state and floorplan checks pass.

Views
-----

``make views`` (two threads) ran from the final database of ``f377a00`` beside the sign-off run; every read-back check passed, and ``make views-check-fails`` caught every planted fault. Clock tree paths in the Liberty models, minimum to maximum over rise and fall: ``clk`` 263.6 to 418.3 ps at SS and 165.5 to 253.7 ps at FF, ``ring_clk`` 339.8 to 410.9 ps at SS and 204.9 to 223.1 ps at FF. The wrapper against flat timing, port by port (``make views-wrapper``), worst port of any group: at SS hold at the inputs up to +25.6 ps better in the wrapper (``scan_in[0]``) and setup at the outputs up to 74.6 ps worse (``rpt_tdata[28]``); at FF +15.6 ps (``scan_in[0]``) and 40.4 ps worse (``rpt_tdata[60]``, and ``llr_out_data[249]``). The resets' maximum-delay paths differ by about 300 ps at SS and 190 ps at FF and are not comparable.

DRC windows
-----------

The drc check judges 100 of the 496 windows of a 31 by 16 grid over the die. On the final GDS of this round it passed on the run's own draw and, run again on its own, with ``--seed 21`` (``signoff run --only drc --seed 21 -j 3``, 1,828 s, PASS, beside the release run) and ``--seed 22`` (``-j 4``, 1,286 s, PASS). The windows, read from the extent of the V1 cuts in each window GDS as in runs/closure_eco.rst, are the same 100 for each draw as there (the table of that record), 226 windows in all.

Weaknesses
----------

- Hold at FF has 1.5 ps of margin, on a scan path inside the block. Hold read flat inside a top can come out a few ps worse than in the block alone; that was not measured here.
- The clock slew at TT has 2.5 ps of margin (57.5 ps against 60 ps).
- The ECO route took the tree's non-default rule off the clock nets. Wires that the router reworked on them follow the kit's spacing, not the double spacing of the rule; how many of them it reworked was not counted.
- The router needs 46 GB of the machine's 47 GB at eight threads in this stage too.
