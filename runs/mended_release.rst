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
