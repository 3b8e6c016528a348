Layout of the mended RTL: route and ECO round
=============================================

What was run
------------

``make route`` had been started at ``451a0dd`` (the mended RTL) from an empty build folder and had reached the global route, whose figures are in runs/function_fixes.rst; its detailed route had been stopped unfinished. The build folder (``build`` a link to a folder under /var/cache) was kept, and ``make signoff RECORD=1`` was started on it at ``6889b20`` at 16:27 UTC, 12 threads, ``ROUTE_CORES`` = 12, jemalloc for the router, 16 GB of swap, nothing else running. No file of ``rtl/``, ``flow/`` or ``constraints/`` changed between ``451a0dd`` and ``6889b20`` but one comment of the ``func`` constraints (``d145072``, the reason of the bound on the paths from ``ring_clk`` to ``clk``).

The synthesis stage had read that file before ``d145072`` (it started at 10:42, the commit is of 10:47), and every later stage after it. The content sums therefore marked the synthesis stage as changed. Since the two files differ in that comment only, the synthesis stage's sum was set by hand to the file as committed, so that the run went on from the global route and did not redo the six hours before it. The global route database is the one of runs/function_fixes.rst.

Detailed route
--------------

The route stage took 12,542 s (3 h 29 min; ``make stage-times``) and ended with no marker. By the router's own lines (``5_2_route.log``): 34,840 markers after the first iteration (53 min), 3,989 after the second (1 h 13 min), 2,562, 76, 7, 7 and 0 after the next five; peak 39,580 MB by its own count (40,530,552 KB resident by the flow's), 37 h 6 min of CPU. The run at ``40eef4f`` (runs/release_run_11.rst) took 6,451 s for its route, 24 min for the first iteration, with 34,329 and 3,559 markers after the first two. This route ran with nothing beside it, and its first iteration made the same kind of work on a placement of nearly the same size; why it took about twice as long was not read.

ECO round
---------

The round began at 20:00. On the routed parasitics and its own extraction (``6_1_fill.log``)::

  [INFO FLW-0940] routed: worst setup slack 0.6 ps, worst hold slack -0.1 ps, 0 slew and 0 capacitance violations
  [INFO FLW-0903] clock balance, before: 17964 clk sinks at 324.2 to 384.3 ps (mean 357.3), spread 60.1 ps
  [INFO FLW-0903] clock balance, round 0: 17964 clk sinks at 329.0 to 381.8 ps (mean 358.6), spread 52.9 ps
  [INFO FLW-0906] clock balance: 3 flavour swaps, 0 delay buffers kept, 0 cells moved above their buffer, 0 buffers so left without loads taken out
  [INFO FLW-0909] fast corner before its balance: clk sinks at 204.6 to 245.6 ps (41.0 ps); slow corner 329.0 to 381.8 ps (52.9 ps)
  [INFO FLW-0907] setup swaps: 6 cells to the super-low threshold, worst setup slack 0.6 to 15.8 ps (target 10.0 ps)
  [INFO FLW-0917] power swaps: 25385 of 27554 super-low-threshold data cells had 120 ps of setup slack at SS; 25385 kept at the low threshold; worst setup slack 15.8 to 15.8 ps
  [INFO FLW-0946] routed hold slack -0.1 ps against a margin of 10.0 ps: hold repair
  [INFO RSZ-0032] Inserted 47 hold buffers.
  [INFO FLW-0942] 94 nets rerouted: scan_en, scan_in[0], scan_in[1], scan_in[3], ...

The routed ``clk`` spread was 60.1 ps at SS before the round's balance (the run at ``40eef4f``: 62.4 ps) and 41.0 ps at FF (63.7 ps there); the fast corner's pass found nothing to do. The worst setup path before the swaps ends in ``u_cov_acc`` (``g_proc[0].g_part[2].value[60]``), the unit whose wideband sums now saturate, as at the global route.

The route process ran once: no DRT-1231 stop this time (the runs at ``40eef4f`` and ``af29274`` stopped twice on scan-enable pins). Its iterations left 144, 2 and 0 markers in 1 h 39 min (the first 49 min), with the router at 39,255 MB at its peak by its own count; the whole round took 7,828 s (2 h 10 min)::

  [INFO FLW-0969] ECO route: no marker left
  [INFO FLW-0943] after the ECO: worst setup slack 15.8 ps, worst hold slack 10.0 ps, 0 slew and 0 capacitance violations

These are the round's own timing on its own extraction; the sign-off's figures decide.

Stopped before the final report
-------------------------------

The final report stage (``6_final``) had begun its extraction at 22:06 when the run was stopped at 22:08, so that the session's work could be landed within its time: at this machine's speed the final report, the GDS and the sign-off run with the own checks take about 65 minutes more. ``6_1_fill.odb`` and its content sums are kept in the build folder, so ``make signoff RECORD=1`` with no committed input changed goes on from the final report. No final database, GDS, sign-off verdict, own check, picture or view of the mended RTL exists yet.
