Release run of the mended RTL: one clean build from an empty folder
===================================================================

What was run
------------

The machine had been replaced since the last session: the build folder, the swap file and every scratch folder were gone. ``make route`` was started at ``88dc8c5`` at 23:27 UTC from an empty build folder (``build`` a link to a folder under /var/cache), 12 threads before the route and ``ROUTE_CORES`` = 12, jemalloc for the router, 16 GB of swap. A clean clone's ``.ci/run`` ran beside its synthesis and floorplan for its first 10 minutes. When the route ended, ``make signoff RECORD=1`` followed on the same folder at 02:15, from the ECO round on; no committed flow input changed between the two.

Stages to the route
-------------------

By the flow's own logs (``make stage-times``)::

    Log                        Elapsed/s Peak Memory/MB
    1_2_yosys                        175            467
    2_1_floorplan                     73            941
    3_3_place_gp                     752           1354
    3_4_place_resized                122           1045
    3_5_place_dp                     139           1347
    3_6_place_repair_timing          115           1356
    4_1_cts                          752           2627
    5_1_grt                         1482           4258
    5_2_route                       6369          39606
    5_3_fillcell                      13           1055

From the empty folder to the routed database: 2 h 48 min (23:27 to 02:15). The machine ran about twice as fast as in the runs of runs/fixed_outline.rst (synthesis 175 s against 353 s, placement 1,128 s against 2,253 s, the route 1 h 46 min against 2 h 39 min on the same global route).

Every figure up to the route repeats the run of ``6d185ed`` and its detailed route at ``fcc5b71`` (runs/fixed_outline.rst): the balance at the global route ended at 330.2 to 373.2 ps (mean 352.8) after five rounds, hold repair found 669 endpoints and put in 857 buffers, and ``flow/grt_post.tcl`` read 330.2 to 374.9 ps (44.7 ps) and made no edit. The detailed route left 34,702 markers after its first iteration (25 min), then 3,824, 2,230, 62, 7, 6, 6 and 0, with the router at 39,606 MB at its peak by its own count (40,557,020 KB resident by the flow's timer).

The ECO round
-------------

The round (``flow/eco.tcl`` at ``88dc8c5``) began at 02:15 and took 5,638 s (1 h 34 min). Up to its route it repeats the round of runs/fixed_outline.rst, line for line (``6_1_fill.log``)::

  [INFO FLW-0940] routed: worst setup slack 25.3 ps, worst hold slack 7.0 ps, 0 slew and 0 capacitance violations
  [INFO FLW-0903] clock balance, before: 17964 clk sinks at 339.1 to 390.9 ps (mean 363.8), spread 51.8 ps
  [INFO FLW-0914] fast corner after its balance: clk sinks at 210.5 to 265.4 ps (54.9 ps); slow corner 339.1 to 389.8 ps (50.6 ps)
  [INFO FLW-0907] setup swaps: 0 cells to the super-low threshold, worst setup slack 25.3 to 25.3 ps (target 10.0 ps)
  [INFO FLW-0917] power swaps: 25593 of 27568 super-low-threshold data cells had 120 ps of setup slack at SS; 25593 kept at the low threshold; worst setup slack 25.3 to 16.3 ps
  [INFO FLW-0946] routed hold slack 3.6 ps against a margin of 10.0 ps: hold repair
  [INFO RSZ-0046] Found 24 endpoints with hold violations.
  [INFO FLW-0942] 44 nets rerouted: scan_en, scan_in[2], scan_in[5], ...
  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  [WARNING FLW-0971] ECO route, attempt 1: no access point at u_chest/g_accumulate\[3\].g_slot\[11\].value\[9\]$_DFF_P_/SE, so net11565 is routed again
  [INFO FLW-0969] ECO route: no marker left
  [INFO FLW-0943] after the ECO: worst setup slack 16.3 ps, worst hold slack 10.0 ps, 0 slew and 0 capacitance violations

The incremental global route of the 44 nets now finished with congestion (``GRT-0115``) where it had stopped before (``GRT-0116``). The first route attempt stopped on DRT-1231 after about 25 minutes, at the same pin as before. The pin's flop, ``SDFHx1`` in R0 at (23.706, 138.780) um, has no new cell within 2 um of it in the placed database of the round (``6_1_eco_placed.odb``), and its scan-enable net ``net11565`` is not one of the 44: it kept its wires until the retry took them off. Why the router finds no access point there was not found. The second attempt left 38 markers after its first iteration and none after the next, with the router at 39,222 MB at its peak by its own count (``5_eco_route.log``).

The final database
------------------

The final report and the GDS followed the round (``6_final.odb``, 04:00). ``6_final_timing.rpt`` reads worst setup +16.3 ps and worst hold +10.0 ps on the final report's own extraction. runs/mended_release_routed.png is the final report's routing picture of it (``make route-picture``).

Own checks and readings on the final database
---------------------------------------------

``make signoff RECORD=1`` ran the own checks beside the sign-off command, and every one passed (``build/signoff/own_checks.txt``): scan-chains, scan-shift, fourstate, vt-share, check-floorplan, clock-report, clock-rule, clock-rule-fails and report-paths. ``make clock-report``::

  SS clk: 17964 sinks, insertion 339.2 to 389.7 ps (mean 365.7, limit 400), skew 50.5 ps (limit 60) PASS
  SS ring_clk: 236 sinks, insertion 373.0 to 379.0 ps (mean 375.8, limit 400), skew 5.9 ps (limit 60) PASS
  FF clk: 17964 sinks, insertion 210.5 to 265.4 ps (mean 240.0, limit 400), skew 54.9 ps (limit 60) PASS
  FF ring_clk: 236 sinks, insertion 219.7 to 224.6 ps (mean 222.8, limit 400), skew 4.9 ps (limit 60) PASS

``make vt-share``: 141,811 cells, SLVT 2,835 (2.0%). ``make report-paths``: worst setup +16.29 ps, stall +185.8 ps, broadcast +60.2 ps from and +225.0 ps to the lane registers. Run by hand beside the sign-off, one thread each: ``make hold-buffers`` counts 4,548 hold buffers (scan inputs 296, data inputs 524, logic inputs 3,423, memory inputs 315), under 5,400; ``make clock-power`` gives the clock network 29.733 mW of 439.371 mW (6.8%) at TT with every clock gate open and the timer's default activity.

Sign-off
--------

The sign-off command (12 cores) and the own checks ran side by side from 04:00 to 04:52 UTC (3,157 s)::

    FAIL  clocks       14 of 16 items passed, 1829 s
            fail slew/func/TT: 75.708 ps (at most 60), u_cov_acc/g_word[1].value[1]$_DFF_P_/CLK; 7 of 18196 pins over
            fail slew/shift/TT: 75.708 ps (at most 60), u_cov_acc/g_word[1].value[1]$_DFF_P_/CLK; 7 of 18196 pins over
    SIGNOFF FAIL sanok_csi (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    sign-off command exit 1, own checks exit 0

Every other check passed, the die (46,785 um2) among them. The record (runs/signoff.csv, written by ``--record``): setup +16.3 ps (0.016293 ns), hold +10.0 ps (0.010003 ns), power 76.9034 mW at TT on the workload test, cell area 20,457.8 um2, wire length 885,293 um.

The seven pins are ``u_cov_acc/g_word[1].value[0]`` to ``value[6]``, the whole load of the leaf net ``clknet_3_2__leaf_u_cov_acc/g_word[1].word_clk``. Read with the final report's SPEF (scratch sessions, not committed): the leaf buffer at (139.3, 94.8) um puts out 15.8 ps at TT from 9.4 ps at its input, and its registers, at x = 90.1 to 106.9 um and y = 82.9 to 88.6 um, see 68.7 to 75.7 ps; at SS they arrive at 375.2 to 377.8 ps with 73.3 to 79.8 ps of slew, 52.9 ps after the buffer's input, and at FF at 252.7 to 255.5 ps. The next worst pins, on ``clknet_3_7__leaf_u_cov_acc/g_word[0].word_clk``, read 57.2 ps. The flow has no check of the clock slew at TT: the ECO round times SS and FF, and the clock tree stage splits a leaf only for registers more than 70 um from their buffer. ``flow/eco_edits.tcl`` now puts a buffer halfway, at (115, 89) um, in the ECO round (estimates there); it has not run in a route.

The views
---------

``make views NUM_CORES=2`` ran beside the sign-off on this final database, then ``make views-check`` (every view read back) and ``make views-check-fails`` (every planted fault caught); both passed. These views are of a database that is not signed off; doc/integration.rst does not take figures from them.
