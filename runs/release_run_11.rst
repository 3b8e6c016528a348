Release 1.1 run: clean build to the route, ECO round changed on the way
======================================================================

What was run
------------

The machine had been replaced since the last session: the build folder, the swap file and every scratch folder were gone. ``make signoff RECORD=1`` was started at ``40eef4f`` at 15:03 UTC from an empty build folder (``build`` a link to a folder under /var/cache), 12 threads before the route and ``ROUTE_CORES`` = 12, jemalloc for the router, 16 GB of swap. Its stages, by the flow's own logs (``make stage-times``)::

    Log                        Elapsed/s Peak Memory/MB
    1_2_yosys                        138            460
    2_1_floorplan                     49            940
    3_3_place_gp                    1165           1358
    3_4_place_resized                131           1042
    3_5_place_dp                     152           1342
    3_6_place_repair_timing          131           1351
    4_1_cts                          803           2608
    5_1_grt                         3023           4169
    5_2_route                       6451          39490
    5_3_fillcell                      15           1051

From the empty folder to the routed database: 3 h 21 min (15:03 to 18:24). The route's first iteration took 24 min and left 34,329 markers (release 1.0: 35,157; the trimmed tree's trial: 34,571); after the second, 3,559; the route ended with none. The router's peak was 39,490 MB by its own count.

Changes to the ECO round during the run
---------------------------------------

While the run went through its first stages, the ECO round, whose files no earlier stage reads (the content sums of flow/eco.tcl and flow/eco_edits.tcl belong to the ECO stage alone), was changed for three of the targets that the run of runs/eco_route.rst had missed, and committed at 17:05 as ``fd11e87``, before the run reached its ECO round at 18:24:

- Hold at FF (+1.9 ps there against +6 ps): the round's hold margin is now 10 ps, since the routed wires of its 14 buffers took back 4.1 ps of the 6 ps margin.
- ``make clock-report`` at FF (63.8 ps against the 60 ps that it holds at both corners): after the slow corner's flavour balance, the same balance on the fast corner's late arrivals (``report_arrival -scene fast``, whose max field is the clock report's figure; ``arrival_min_rise`` read 40.1 ps where the report reads 44.5 ps on the tree stage's database, since it carries the early derate and other slews). Its swaps are taken back while the slow corner's spread exceeds 58 ps or its own earlier spread.
- Power at TT (77.693 mW against 77.518 mW): super-low-threshold data cells with at least 120 ps of setup slack at SS take their low-threshold twins, taken back along every path that falls below the setup target.

Scratch sessions on the clock tree stage's database of this run (placement estimates re-made after each edit, ``/var/cache`` scratch, not committed): the fast-corner pass, given a 38 ps window to have work there, took the fast spread from 44.5 to 38.1 ps with the slow one at 53.8 ps; with the slow limit set to 50 ps its swaps were taken back and both spreads read as before (337.1 to 387.1 ps and 207.4 to 251.9 ps). The power swaps took 25,350 of 27,472 cells, setup at SS from +11.2 to +10.1 ps, and the power that the timer reads at SS without activity from 399 to 362 mW.

The ECO round's first run, and signal 11
----------------------------------------

The run reached its ECO round at 18:24 with ``fd11e87``'s files. On the routed parasitics (``FLW-0940``): setup +2.4 ps at SS, hold -1.0 ps at FF, as in runs/eco_route.rst. The slow corner's balance made the same 7 swaps (spread 62.4 to 55.9 ps). The fast corner's pass then read::

    [INFO FLW-0909] fast corner before its balance: clk sinks at 190.0 to 253.7 ps (63.7 ps); slow corner 303.8 to 359.8 ps (55.9 ps)
    [INFO FLW-0913] fast corner balance call 0: 13 of 13 swaps kept; fast corner 190.0 to 252.6 ps (62.6 ps), slow corner 303.8 to 359.4 ps (55.6 ps)
    [INFO FLW-0912] fast corner balance call 1: its 3 swaps taken back (fast spread 62.6 ps after them, slow corner 55.6 ps)

so flavour swaps alone gained 1.1 ps at FF, and the clock report's 60 ps there stays missed (below). The setup swaps made the same 10 swaps (+7.0 to +15.4 ps). The session then stopped on signal 11, after ``FLW-0907`` and before the power swaps' first line; its stack trace did not print, and the process was killed at 18:41, which ended the run (``EXIT 2`` after 218 min).

Scratch sessions on the run's own ``6_1_fill.odb`` and ``6_1_fill.spef`` (the round's first steps in the same order, ORFS ``run`` target, not committed):

==============================================  =======  ========  =====================================
Session                                         Threads  jemalloc  Result
==============================================  =======  ========  =====================================
balances, setup swaps, power loop (own copy)    12       no        ran through
balances, setup swaps, ``eco_power_swaps``      12       yes       signal 11 after ``FLW-0907``
the same                                        6        no        ran through
the same, with progress lines                   6        yes       ran through
the same, with progress lines                   12       yes       signal 11 in the power swaps' cell loop, at its 16,000th cell
the same, power swaps at one thread             12       yes       signal 11 in the setup swaps
==============================================  =======  ========  =====================================

Every session under jemalloc at 12 threads stopped, at different places; none without it did. The sessions that ran through gave the same figures (25,422 of 27,531 cells swapped, setup +15.4 ps at SS, hold +0.8 ps at FF, no slew or capacitance violation). So the round's own session now runs with the C library's allocator, and only its route process gets jemalloc (``ECO_ROUTE_PRELOAD``, ``af29274``). The cause inside the tool was not looked for.

``make signoff RECORD=1`` was started again at ``af29274`` at 19:20 on the same build folder; the content sums redid only the ECO round (``eco.sum changed``) and what follows it.

The ECO round at af29274
------------------------

The round's session ran through. From its log (``6_1_fill.log``)::

  [INFO FLW-0940] routed: worst setup slack 2.4 ps, worst hold slack -1.0 ps, 0 slew and 0 capacitance violations
  [INFO FLW-0914] fast corner after its balance: clk sinks at 190.0 to 252.6 ps (62.6 ps); slow corner 303.8 to 359.4 ps (55.6 ps)
  [INFO FLW-0907] setup swaps: 10 cells to the super-low threshold, worst setup slack 7.0 to 15.4 ps (target 10.0 ps)
  [INFO FLW-0917] power swaps: 25422 of 27531 super-low-threshold data cells had 120 ps of setup slack at SS; 25422 kept at the low threshold; worst setup slack 15.4 to 15.4 ps
  [INFO FLW-0946] routed hold slack 0.8 ps against a margin of 10.0 ps: hold repair
  [INFO RSZ-0032] Inserted 16 hold buffers.
  [INFO FLW-0942] 188 nets rerouted: ...
  [WARNING FLW-0971] ECO route, attempt 1: no access point at u_chest/g_accumulate\[2\].g_slot\[0\].value\[26\]$_DFF_P_/SE, so net10815 is routed again
  [WARNING FLW-0971] ECO route, attempt 2: no access point at u_lane\[3\].u_lane/offset_rank2\[5\]$_DFF_P_/SE, so net11247 is routed again
  [INFO FLW-0969] ECO route: no marker left
  [INFO FLW-0943] after the ECO: worst setup slack 15.4 ps, worst hold slack 3.5 ps, 0 slew and 0 capacitance violations

The route process stopped on the same two pins as in runs/eco_route.rst, in the same order; the third attempt's iterations left 214, 10, 11 and 0 markers in 1 h 2 min, with the router at 39,079 MB at its peak by its own count. The whole round took 7,765 s (2 h 9 min).

Against the targets, on the round's own timing of the routed parasitics:

- Hold at FF +3.5 ps, against +6 ps: missed. The 10 ps margin was met by the repair on wireless new nets, and their routed wires took 6.5 ps back (4.1 ps of 6 ps in the run before). Whether the worst endpoint after the round is one that the repair buffered was not read.
- ``clk`` spread at FF 62.6 ps by the round's reading, against the 60 ps that ``make clock-report`` holds there: missed after three attempts (README, open items). At SS 55.6 ps and at most 359.4 ps: met.
- Setup at SS +15.4 ps: met. The power swaps changed no setup figure (the worst path holds no cell with 120 ps of slack).
- Power: the 25,422 swaps leave about 2,100 super-low-threshold data cells; the sign-off's power figure at TT decides.

The final database
------------------

The final report and the GDS followed the round (``6_final.odb``, 21:40). runs/release_run_11_routed.png is the final report's routing picture of it (``final_routing.webp.png``, scaled to 1,400 pixels wide by ImageMagick).

Sign-off
--------

``make signoff RECORD=1`` at ``af29274`` went on from the final database to its verdict at 22:27 UTC (the sign-off command and the own checks side by side, 2,787 s)::

    SIGNOFF PASS sanok_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  clock-report  build/signoff/own_clock-report.log
    sign-off command exit 0, own checks exit 2

The record (runs/signoff.csv, written by ``--record``): setup +13.0 ps (0.013027 ns, release 1.0 +14.3), hold +7.4 ps at FF (0.007409 ns, in both modes by the sign-off's own reports; release 1.0 +1.5), power 76.428 mW at TT on the workload test (release 1.0 77.518 mW), cell area 20,401.7 um2 (release 1.0 20,584), wire length 869,624 um. Every own check passed but ``make clock-report``, which read at SS::

    SS clk: 17947 sinks, insertion 303.8 to 364.6 ps (mean 333.5, limit 400), skew 60.9 ps (limit 60) FAIL
    SS ring_clk: 236 sinks, insertion 346.6 to 356.9 ps (mean 350.2, limit 400), skew 10.3 ps (limit 60) PASS

and stopped there, so FF was not read. The ECO round had read the slow corner at 303.8 to 359.4 ps before its reroute; the latest sink moved 5.2 ps later between that reading and the final database. Which sink and why (the reroute's search and repair touching clock wires, or a cell that the power swaps reached on a clock path) was not read. ``make vt-share``: SLVT 2.1% (2,954 of 141,100 cells; 20.1% before). ``make report-paths``: stall +117.5 ps, broadcast +70.6 ps from and +364.4 ps to the lane registers. The sign-off's routing check notes that nets with a non-default rule were held to the LEF's spacing; ``make clock-rule`` passed.

Against release 1.1's targets: setup, hold, power, SLVT share, insertion (364.6 ps) and the router's peak (39,490 MB in the route, 39,079 MB in the ECO route) met; ``clk`` skew at SS missed by 0.9 ps; hold buffers by pin kind, clock slew at TT, the port windows beyond the sign-off's ``clocks`` check (16 of 16 passed) and the clock network's share of the power were not read; ``make views`` was not run. The run is not one clean run: it went from the empty folder to the route at ``40eef4f``, and the ECO round, changed twice on the way, ran at ``af29274`` on the same folder.
