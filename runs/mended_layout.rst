Layout of the mended RTL: route, ECO round and sign-off
========================================================

What was run
------------

``make route`` had been started at ``451a0dd`` (the mended RTL) from an empty build folder and had reached the global route, whose figures are in runs/function_fixes.rst; its detailed route had been stopped unfinished. The build folder (``build`` a link to a folder under /var/cache) was kept, and ``make signoff RECORD=1`` was started on it at ``6889b20`` at 16:27 UTC, 12 threads, ``ROUTE_CORES`` = 12, jemalloc for the router, 16 GB of swap, nothing else running. No file of ``rtl/``, ``flow/`` or ``constraints/`` changed between ``451a0dd`` and ``6889b20`` but one comment of the ``func`` constraints (``d145072``, the reason of the bound on the paths from ``ring_clk`` to ``clk``).

The synthesis stage had read that file before ``d145072`` (it started at 10:42, the commit is of 10:47), and every later stage after it. The content sums therefore marked the synthesis stage as changed. Since the two files differ in that comment only, the synthesis stage's sum was set by hand to the file as committed, so that the run went on from the global route and did not redo the six hours before it. The global route database is the one of runs/function_fixes.rst.

Detailed route
--------------

The route stage took 12,542 s (3 h 29 min; ``make stage-times``) and ended with no marker. By the router's own lines (``5_2_route.log``): 34,840 markers after the first iteration (53 min), 3,989 after the second (1 h 13 min), 2,562, 76, 7, 7 and 0 after the next five; peak 39,580 MB by its own count (40,530,552 KB resident by the flow's), 37 h 6 min of CPU. The run at ``40eef4f`` (runs/release_run_11.rst) took 6,451 s for its route, 24 min for the first iteration, with 34,329 and 3,559 markers after the first two. This route ran with nothing beside it, and its first iteration made the same kind of work on a placement of nearly the same size. The single-threaded synthesis of this build took 344 s against 138 s there, and its clock tree stage 1,791 s against 803 s, so the whole machine ran about 2 to 2.5 times slower; what slowed it was not read.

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

Final report and sign-off
-------------------------

``make signoff RECORD=1`` was started again at ``5b37396`` at 02:18 UTC on the kept build folder. Every stage's content sum was unchanged, so it began at the final report (987 s, ``FLW-0960``: setup +15.8 ps, hold +10.0 ps) and the GDS (40 s). The sign-off command and the own checks then took 4,886 s. The ``rtl`` check finished last, 4,835 s after the start. ``make views NUM_CORES=2``, ``make views-check`` and ``make views-check-fails`` ran beside it, and all passed.

The verdict::

  FAIL  goals        1 of 2 items passed, 0 s
          fail die_area_um2: 46880 (at most 46800)
  SIGNOFF FAIL sanok_csi (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/mended_layout_routed.png is the final report's drawing of this layout (``make route-picture``). Every other check of the command passed, and so did every own check, ``make clock-report`` included:

  ===========================================  ==============================================
  Figure                                       Value
  ===========================================  ==============================================
  Setup, SS, ``func``                          +15.8 ps, into ``u_cov_acc``
  Hold, FF, both modes                         +10.0 ps, a scan path in ``u_extract``
  ``clk`` at SS (``make clock-report``)        331.2 to 387.6 ps, skew 56.5 ps
  ``clk`` at FF                                204.6 to 247.7 ps, skew 43.1 ps
  ``ring_clk`` at SS and FF                    388.8 to 395.5 ps, 229.9 to 234.2 ps
  Farthest ``clk`` port register, SS, TT, FF   21.6, 15.7, 12.9 ps from the mean (window 45.2)
  Clock slew at the register pins, TT          51.3 ps (limit 60)
  Static IR drop                               VDD 1.33% (9.28 mV), VSS 1.49% (10.4 mV)
  Power at TT on the workload test             76.75 mW
  Cells, SLVT share                            141,666, 2.1% (``make vt-share``)
  Stall and broadcast paths                    +102.1 ps; +78.0 ps from and +297.0 ps to
  ===========================================  ==============================================

Cause of the failure
--------------------

The die was 306.202 by 153.101 um against 305.892 by 152.946 um in every earlier layout. The floorplan sized the core for 52% of the synthesized area (``CORE_UTILIZATION``), and the mended RTL synthesizes to 22,976 um2 of cells and memories against 22,928 um2 before, so the outline grew by 95 um2. The limit is the outline of the RTL freeze. The floorplan check did not compare the die with it, and the die size was not read before the sign-off.

The floorplan now sets the outline (``DIE_AREA``, ``CORE_AREA`` in flow/config.mk) to the one of the earlier layouts, so that an RTL change moves neither the die nor a pin. The mended RTL fills 52.0% of that core, the starting utilization of the plan. ``make check-floorplan`` now fails when the die is not ``DIE_AREA``, when ``DIE_AREA`` is not 2:1, or when the synthesized area is not 52% of the core within half a point, and ``make check-floorplan-fails`` shows each of the last two failing. On this run's final database the check fails as it should (``the die [0.0, 0.0, 306.202, 153.101] is not DIE_AREA [0.0, 0.0, 305.892, 152.946]``). The layout has to be built again from the floorplan. The figures above belong to this failed layout only, and runs/signoff.csv holds its recorded figures until the next sign-off run.
