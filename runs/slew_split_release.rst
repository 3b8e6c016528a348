Release run of the mended RTL with the clock slew split
======================================================

What was run
------------

The machine had been replaced again: the build folder and the swap file were gone. ``make route`` was started at ``ce05cce`` (flow as at ``88dc8c5`` up to the route) at 14:20 UTC from an empty build folder (``build`` a link to a folder under /var/cache), 12 threads before the route and ``ROUTE_CORES`` = 12, jemalloc for the router, 16 GB of swap. While it ran, the ECO round's clock edit was rewritten (commit ``67b64e9``); no input of a stage up to the route changed (their content sums stayed). When the route ended, ``make signoff RECORD=1`` followed on the same folder at 17:13 at ``67b64e9``, from the ECO round on. During the final report, ``c750b81`` made ``make clock-slew-fails`` pass only on the check's own FAIL verdict; the own checks, which make reads afresh for each, ran with it, and no input of the flow or of the sign-off command changed.

Stages to the route
-------------------

By the flow's own logs (``make stage-times``)::

    Log                        Elapsed/s Peak Memory/MB
    1_2_yosys                        179            469
    2_1_floorplan                     64            943
    3_3_place_gp                     729           1356
    3_4_place_resized                144           1045
    3_5_place_dp                     151           1347
    3_6_place_repair_timing          126           1356
    4_1_cts                          761           2620
    5_1_grt                         1848           4259
    5_2_route                       6319          39626
    5_3_fillcell                      13           1055

From the empty folder to the routed database: 2 h 53 min (14:20 to 17:13). Every figure up to the route repeats runs/mended_release.rst: the balance at the global route ended at 330.2 to 373.2 ps (mean 352.8) after five rounds, ``flow/grt_post.tcl`` read 330.2 to 374.9 ps (44.7 ps) and made no edit, and the detailed route left 34,702 markers after its first iteration, then 3,824, 2,230, 62, 7, 6, 6 and 0, with the router at 39,626 MB at its peak by the flow's count.

The ECO round
-------------

The round (``flow/eco.tcl`` and ``flow/eco_edits.tcl`` at ``67b64e9``) began at 17:13. Up to the hold decision it repeats the round of runs/mended_release.rst; then the clock slew probe at TT ran on the swapped database with the round's own SPEF (``6_1_fill.log``)::

  [INFO FLW-0940] routed: worst setup slack 25.3 ps, worst hold slack 7.0 ps, 0 slew and 0 capacitance violations
  [INFO FLW-0914] fast corner after its balance: clk sinks at 210.5 to 265.4 ps (54.9 ps); slow corner 339.1 to 389.8 ps (50.6 ps)
  [INFO FLW-0907] setup swaps: 0 cells to the super-low threshold, worst setup slack 25.3 to 25.3 ps (target 10.0 ps)
  [INFO FLW-0917] power swaps: 25593 of 27568 super-low-threshold data cells had 120 ps of setup slack at SS; 25593 kept at the low threshold; worst setup slack 25.3 to 16.3 ps
  TT clock slew, sanok_csi_func.sdc: 18200 sinks, worst 75.7 ps at u_cov_acc/g_word\[1\].value\[1\]$_DFF_P_/CLK, 7 over 58.0 ps FAIL
  [INFO FLW-0977] clock slew at TT: 7 register or memory clock pins over 58.0 ps on 1 leaf nets
  [INFO FLW-0946] routed hold slack 3.6 ps against a margin of 10.0 ps, 1 clock buffers: new cells
  [INFO FLW-0978] leaf clknet_3_2__leaf_u_cov_acc\/g_word\[1\].word_clk split: 7 of 7 pins (68.7 to 75.7 ps at TT) on eco_clk_split_0 at (117.3, 87.3) um, halfway from clkbuf_3_2__f_u_cov_acc\/g_word\[1\].word_clk at (139.9, 88.7) um; the leaf net's rule was none
  [INFO FLW-0979] after 1 clock splits, new nets without wires: clk sinks at 339.1 to 389.7 ps (50.5 ps) at SS, 210.5 to 265.4 ps (54.9 ps) at FF; worst setup slack 16.3 ps
  [INFO RSZ-0046] Found 24 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 23 hold buffers.
  [INFO FLW-0942] 48 nets rerouted: scan_en, scan_in[2], scan_in[5], ...

The probe's seven pins and their slews (75.708 ps at worst) are those that the sign-off read on the final database of runs/mended_release.rst, to the three decimals that both give, so this flow's extraction and the sign-off's agree on this leaf. No other pin was over 58 ps.

The round's hold repair (24 endpoints, 23 buffers) and the split left 48 nets without wires. The first route attempt stopped on DRT-1231 at the same scan-enable pin as in every run on this route (``u_chest/g_accumulate[3].g_slot[11].value[9]``, FLW-0971); the second left 58 markers after its first iteration and none after the next, the router at 39,172 MB at its peak by its own count (``5_eco_route.log``, 53 min 43 s)::

  [INFO FLW-0969] ECO route: no marker left
  [INFO FLW-0943] after the ECO: worst setup slack 16.3 ps, worst hold slack 10.0 ps, 0 slew and 0 capacitance violations

The round took 5,809 s (1 h 37 min, 17:13 to 18:50), peak 39,221 MB by the flow's count. The final report (665 s) and the GDS followed; ``6_final.odb`` at 18:53, the GDS at 19:01. runs/slew_split_release_routed.png is the final report's routing picture (``make route-picture``).

Own checks and readings on the final database
---------------------------------------------

``make signoff RECORD=1`` ran the own checks beside the sign-off command, and every one passed (``build/signoff/own_checks.txt``): scan-chains, scan-shift, fourstate, vt-share, check-floorplan, clock-report, clock-slew, clock-slew-fails, clock-rule, clock-rule-fails and report-paths. ``make clock-report`` reads what it read on the final database of runs/mended_release.rst::

  SS clk: 17964 sinks, insertion 339.2 to 389.7 ps (mean 365.7, limit 400), skew 50.5 ps (limit 60) PASS
  SS ring_clk: 236 sinks, insertion 373.0 to 379.0 ps (mean 375.8, limit 400), skew 5.9 ps (limit 60) PASS
  FF clk: 17964 sinks, insertion 210.5 to 265.4 ps (mean 240.0, limit 400), skew 54.9 ps (limit 60) PASS
  FF ring_clk: 236 sinks, insertion 219.7 to 224.6 ps (mean 222.8, limit 400), skew 4.9 ps (limit 60) PASS

``make clock-slew`` and its failing case::

  TT clock slew, sanok_csi_func.sdc: 18200 sinks, worst 57.2 ps at u_cov_acc/g_word\[0\].value\[33\]$_DFF_P_/CLK, 0 over 60.0 ps PASS
  TT clock slew, sanok_csi_shift.sdc: 18200 sinks, worst 57.2 ps at u_cov_acc/g_word\[0\].value\[33\]$_DFF_P_/CLK, 0 over 60.0 ps PASS
  TT clock slew, sanok_csi_func.sdc: 18200 sinks, worst 57.2 ps at u_cov_acc/g_word\[0\].value\[33\]$_DFF_P_/CLK, 1075 over 20.0 ps FAIL

``make clock-rule``: 1,139 tree nets, none without the ``clock_tree`` rule (the split leaf net among them); its failing case finds the one net whose rule it takes off. ``make vt-share``: 141,813 cells, SLVT 2,836 (2.0%). ``make report-paths``: worst setup +16.29 ps, stall +185.8 ps, broadcast +60.2 ps from and +225.1 ps to the lane registers. Run by hand beside the sign-off, one thread each: ``make hold-buffers`` counts 4,549 hold buffers (scan inputs 297, data inputs 524, logic inputs 3,423, memory inputs 315), under 5,400; ``make clock-power`` gives the clock network 29.740 mW of 439.375 mW (6.8%) at TT with every clock gate open and the timer's default activity.

The split leaf, read with the final report's SPEF in scratch sessions (not committed): the buffer ``eco_clk_split_0`` stands at (117.342, 88.830) um, and its seven registers arrive at 380.4 to 384.7 ps at SS with 20.5 to 27.5 ps of clock slew there, where they arrived at 375.2 to 377.8 ps with 73.3 to 79.8 ps before (runs/mended_release.rst): 6.9 ps later at the latest, inside the spread of the other sinks, and the clock report is unchanged.

Sign-off
--------

The sign-off command (12 cores) and the own checks ran side by side from 19:01 to 20:07 UTC (3,928 s)::

    PASS  clocks       16 of 16 items passed, 2216 s
    PASS  slack        36 of 36 items passed, 822 s
    PASS  rtl          7 of 7 items passed, 3895 s
    SIGNOFF PASS sanok_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    sign-off command exit 0, own checks exit 0

The clock slew at TT is 57.203 ps at worst in both modes (``u_cov_acc/g_word[0].value[33]``, at most 60), no pin over. Worst slacks by the sign-off: setup +16.3 ps at SS in ``func`` (``u_chest/g_word_pair[0].value[9]`` to ``g_word_pair[1].value[2]``), +186.7 ps at TT and +250.8 ps at FF; hold +10.0 ps at FF in both modes (a scan path in ``u_chest``), +21.5 ps at SS and +17.3 ps at TT. Port registers: the farthest ``clk`` port register lies 15.8, 21.5 and 26.0 ps from the mean arrival (341.5, 266.3 and 224.8 ps) at SS, TT and FF, against a window of 45.2 ps; ``ring_clk``'s mean arrival is 353.5, 262.4 and 210.0 ps, its farthest port register 2.9 ps from it. Static IR drop: VDD 1.32% (9.24 mV), VSS 1.48% (10.3 mV). Power 76.90 mW at TT on the workload test. The record (runs/signoff.csv, written by ``--record``): setup 0.016295 ns, hold 0.010003 ns, power 76.9035 mW, cell area 20,458.1 um2, die 46,785 um2, wire length 885,272 um.

From the empty folder to the verdict: 5 h 47 min (14:20 to 20:07), the flow's stages 16,872 s of it.

The views
---------

``make views NUM_CORES=2`` ran beside the sign-off on this final database, then ``make views-check`` (every view read back) and ``make views-check-fails`` (every planted fault caught); both passed.

A clean clone of ``c750b81`` ran ``.ci/run`` at nice 10 beside the sign-off and the views, with an empty HOME and only PATH, FLOW_HOME and PYTHON_EXE set: every step passed, in 2,695 s.
