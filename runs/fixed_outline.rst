Layout of the mended RTL on the fixed outline
=============================================

What was run
------------

The first layout of the mended RTL failed the sign-off on its die area alone (runs/mended_layout.rst). The floorplan now sets the die to 305.892 by 152.946 um and the core to 4.32, 2.16 to 301.572, 150.786 um (``DIE_AREA``, ``CORE_AREA``), the outline of every layout before the mends. ``make grt`` was started at ``b1c439f`` at 03:59 UTC on the kept build folder, 12 threads, with a clone's ``make ci-flow`` (3 threads, ``nice`` 10) beside it for its first 33 minutes. The changed configuration redid every stage from synthesis.

The floorplan check passed on the new floorplan::

  starting utilization: 52.01% (22976 um2 synthesized, core set to 297.252 x 148.626 um)
  die: 305.892 x 152.946 um, aspect 2.0000
  core: 297.216 x 148.500 um, aspect 2.0015
  check_floorplan: pass

The memories stand 0.162 um (three sites) further west than in the failed layout. ``make check-floorplan-fails`` caught the rotated memory, the square outline and the 24,000 um2 synthesis on this floorplan, and the clone's ``make ci-flow`` passed.

Stages
------

==========================  =============  ===========================================================
Stage                       Wall time      Result
==========================  =============  ===========================================================
synthesis                   353 s          134,912 cells, 22,976 um2 with the memories (as before)
floorplan                   223 s          as above
placement                   2,253 s        global 1,405 s, resize 291 s, detailed 305 s, repair 230 s
clock tree                  1,684 s        3,669 hold buffers; scan chains of 2,274 and 2,275 flops
global route                4,449 s        no overflow; 1,012 hold buffers, 1,306 s of it in hold repair
==========================  =============  ===========================================================

At the global route (``5_1_grt.log``) the tree was balanced on the route's estimate::

  [INFO FLW-0903] clock balance, before: 17964 clk sinks at 348.9 to 498.9 ps (mean 432.3), spread 150.0 ps
  [INFO FLW-0903] clock balance, round 7: 17964 clk sinks at 394.4 to 447.2 ps (mean 418.5), spread 52.8 ps
  [INFO FLW-0906] clock balance: 44 flavour swaps, 9 delay buffers kept, 19 cells moved above their buffer, 0 buffers so left without loads taken out

Setup repair then began at -164.3 ps (``u_chest/g_word_pair[3].value[2]``, 39 endpoints) and ended at +0.7 ps (``u_cov_acc/g_proc[2].g_part[1].value[63]``) with 36 cells resized and 8 buffers. Hold repair found 433 endpoints, the worst -83.7 ps, and ended at +10.0 ps, the margin, with 1,012 buffers. Setup was not read again after the hold buffers. Global route usage was 50.3% on M2 and 48.3% on M3, with no overflow on any layer.

Against the first layout of the mended RTL (runs/function_fixes.rst) this tree came out later and wider before the balance (mean 432.3 against 398.0 ps, spread 150.0 against 90.7 ps), its balance made more edits (44 swaps and 19 moves against 14 swaps), and its global route needed 1,012 hold buffers against 51. The clock tree stage put in 621 fewer hold buffers (3,669 against 4,290), so the total rose by 391. Which branches came out late, and why this placement gave them, was not read. ``make hold-buffers`` on the global route database counts 4,681 hold buffers, under the 5,400 that release 1.1 allows::

  hold buffers 4681
  feeding: scan_input 294, data_input 656, logic_input 3435, memory_input 315, output_port 0
  behind: input_port 930, register 1779, memory 0, logic 1972, none 0

On the fit of flow/clock_balance.tcl (routed = 0.751 x global route + 55.2 ps), the balanced tree should route at about 351 to 391 ps at SS, inside the 400 ps of ``make clock-report``; the first layout routed 7 ps later at its late end than that fit gave (384.3 against 377.0 ps), which here would be 398 ps.

Detailed route
--------------

``make eco`` was started at ``b3d5459`` at 09:47 UTC on the kept build folder, 12 threads, ``ROUTE_CORES`` = 12, jemalloc for the router, nothing beside it. Every stage's content sum up to the global route was unchanged, so it began at the detailed route. The route took 12,556 s (3 h 29 min) and ended with no marker: 34,890 markers after the first iteration (48 min), then 3,814, 2,442, 43, 4, 4 and 0, at 39,650 MB at its peak by the router's own count.

The ECO round's first reading of the routed database, on its own extraction (``6_1_fill.log``)::

  [INFO FLW-0940] routed: worst setup slack 16.6 ps, worst hold slack -2.9 ps, 0 slew and 0 capacitance violations
  [INFO FLW-0903] clock balance, before: 17964 clk sinks at 332.0 to 443.0 ps (mean 378.7), spread 111.0 ps
  [INFO FLW-0903] clock balance, round 5: 17964 clk sinks at 343.1 to 420.7 ps (mean 374.1), spread 77.6 ps
  [INFO FLW-0906] clock balance: 614 flavour swaps, 0 delay buffers kept, 0 cells moved above their buffer, 0 buffers so left without loads taken out
  [INFO FLW-0909] fast corner before its balance: clk sinks at 218.4 to 307.4 ps (89.0 ps); slow corner 343.1 to 420.7 ps (77.6 ps)

The routed tree spread over 111.0 ps at SS against the 40 to 45 ps that the balance at the global route had foretold, and its latest sinks were 43 ps past the 400 ps of ``make clock-report``. The round's flavour balance reached 77.6 ps at SS and its fast-corner pass began at 89.0 ps, so its result could not pass ``make clock-report``. The round was stopped at 13:33 in its fast-corner pass, before any hold repair or reroute.

Cause
-----

``flow/clock_arrivals.tcl`` wrote every ``clk`` register's arrival at SS on the global route database (``estimate_parasitics -global_routing`` from the guides that it keeps) and on the routed database with the round's extraction, and ``scripts/clock_fidelity.py`` compared them::

  estimate 392.0 to 522.7 ps (spread 130.8)
  routed   332.0 to 443.0 ps (spread 111.0)
  routed = 0.627 x estimate + 101.1 ps; residual sd 10.80 ps, -19.9 to 26.5 ps; correlation 0.920

The written global route database was not balanced: the balance had left 394.4 to 447.2 ps on its own route. The stage's PRE hook (``flow/grt_pre.tcl``) routed the design, balanced the tree on that route, and then handed over to the stage, whose own ``global_route`` routed every net again from scratch. That second route took other paths for the clock trunk. By the registers' ancestors, the east half of the tree (under ``clkbuf_1_1_0_clk``, 5,720 registers) reads 500.3 ps on the written estimate and 414.3 ps routed, the west half (``clkbuf_1_0_0_clk``, 8,219) 416.0 and 353.5 ps. The root's net ``clknet_0_clk`` and the east half's ``clknet_1_1_0_clk`` were routed up to the die's north edge and back: the first is 267.5 um long for a 77.1 um bounding box, the second 218.8 um for 66.3 um, where the first layout of the mended RTL routed ``clknet_0_clk`` in 122.2 um. The detailed route followed these guides. Why the global router took the north edge for them was not read; M6, the tree's only horizontal layer, carries most of the LLR middle leg and the memories' read data in the lower two thirds of the die.

The fit is also worse than on the release run's route (residual 10.8 against 4.1 ps). The ungated register tree (``clkbuf_0_clk_regs``, 4,019 registers) routes 17.9 ps later than the line on average, and some of its branches 24 ps. So even the written route's own estimate would not have foretold the routed spread within the 60 ps target.

Fix
---

``flow/grt_pre.tcl`` now leaves the balanced route in place: the stage's next ``pin_access`` and full ``global_route`` are skipped (``FLW-0973``, ``FLW-0974``), and its incremental routes after the repairs run as before. ``flow/grt_post.tcl``, the stage's last hook, reads the tree again on the route as written and balances it by threshold flavour alone if the repairs' incremental routes moved it out of the window, so the database that the detailed router reads carries the balanced route. The global route was started again at 13:35 with this change.

Global route with the balanced route kept
-----------------------------------------

``make grt`` ran at ``c81a31f`` from 13:35 UTC, 12 threads, from the kept clock tree database. The hook's route and balance came out as before (44 swaps, 9 delay buffers, 19 moves, 394.4 to 447.2 ps), the stage kept them (``FLW-0973``, ``FLW-0974``), and the whole stage took 2,165 s against 4,449 s. Setup repair began at -113.6 ps (-164.3 ps on the second route) and ended at +0.7 ps. Hold repair found 223 endpoints and ended at +10.0 ps with 263 buffers (1,012 on the second route). At the stage's end (``5_1_grt.log``)::

  [INFO FLW-0903] clock balance, before: 17964 clk sinks at 394.4 to 448.3 ps (mean 418.0), spread 53.8 ps
  [INFO FLW-0903] clock balance, round 0: 17964 clk sinks at 394.4 to 443.8 ps (mean 417.9), spread 49.3 ps
  [INFO FLW-0906] clock balance: 1 flavour swaps, 0 delay buffers kept, 0 cells moved above their buffer, 0 buffers so left without loads taken out

``flow/clock_arrivals.tcl`` on the written database, from its guides, reads the same: 17,958 ``clk`` registers at 394.4 to 443.8 ps (49.3 ps). The east half's top net is no longer routed round (``clknet_1_1_0_clk``: guides up to y = 89.5 um, 71 um on M5 and M6). The root's net still runs by the north edge, which delays both halves alike. ``make hold-buffers`` counts 3,932 hold buffers (3,669 from the tree stage and 263), under the 5,400 that release 1.1 allows, and ``make clock-rule`` finds all 1,126 tree nets on the rule::

  hold buffers 3932
  feeding: scan_input 249, data_input 472, logic_input 2905, memory_input 315, output_port 0
  behind: input_port 923, register 1364, memory 0, logic 1645, none 0

How far the routed tree will follow this estimate is not known until it is routed. On the stopped route, clock pin by clock pin (arrival and slew of every pin of the tree on both parasitics), the estimate overstated two nets far more than any other: the wire delay of ``clknet_0_clk`` was 64.1 ps on the estimate and 38.6 ps routed (input slew of the next buffers 203.2 against 123.9 ps), and that of ``clknet_1_1_0_clk`` 71.5 against 50.7 ps. The next largest gap was 9.7 ps, and most nets agree within a picosecond. These are the two nets that were routed round by the north edge. A fit with a term for the registers below ``clknet_0_clk`` (13,939, the gated tree) leaves a residual of 3.3 ps (standard deviation, -10.1 to +11.9 ps)::

  routed = 0.761 x estimate + 63.3 ps - 26.3 ps below clkbuf_0_clk - 3.3 ps below clkbuf_1_1_0_clk

On the kept route the root's net still runs by the north edge, so the same fit, without the east half's term, gives the registers 338.9 to 396.6 ps routed (57.8 ps) before its residual. The ECO round's flavour balance will have to take up the rest for ``make clock-report``, and the margin is small. A tree whose top nets avoid the detour, for example with the root and its first buffers out of the LLR corridor, where M6 is full, was not tried.

Estimate with the clock rule's capacitance
------------------------------------------

The estimate takes the kit's capacitance per layer (0.172, 0.176 and 0.147 fF/um on M5, M6 and M7), which is that of the kit's spacing. The tree's rule doubles the spacing on M5 to M7, and the extraction of the stopped route gives the root's net 27.2 fF on its 267.5 um, pins included, about 0.095 fF/um. With 0.095 fF/um on M5 to M7 (``CLOCK_PARASITICS=global_route_rule`` of ``flow/clock_arrivals.tcl``), the stopped route's global route database foretells its routed registers without a term for any branch::

  estimate 323.0 to 419.8 ps (spread 96.8)
  routed   332.0 to 443.0 ps (spread 111.0)
  routed = 1.080 x estimate + -17.1 ps; residual sd 3.51 ps, -9.8 to 10.1 ps; correlation 0.992

On the kept route of ``c81a31f`` the same estimate reads 324.0 to 382.1 ps (58.1 ps), which this line takes to 332.8 to 395.6 ps routed (62.8 ps), so that route would most likely have missed the 60 ps target. ``flow/grt_pre.tcl`` therefore reads the tree on this estimate while it balances (the kit's values come back before the repairs), with a window of 46 ps (about 50 ps routed) ending at 375 ps (about 388 ps routed), and ``flow/grt_post.tcl`` reads it the same way. ``make grt`` was started again with this at 14:43 UTC (``6d185ed``, 12 threads) and took 2,608 s. The global route had no overflow. The balance took six rounds (79 flavour swaps, 21 delay buffers, 28 cells moved above their buffer)::

  [INFO FLW-0903] clock balance, before: 17964 clk sinks at 309.5 to 410.1 ps (mean 362.9), spread 100.6 ps
  [INFO FLW-0903] clock balance, round 5: 17964 clk sinks at 330.2 to 373.2 ps (mean 352.8), spread 43.1 ps

Setup repair began at -101.5 ps and ended at +1.8 ps, and hold repair found 669 endpoints and ended at +10.0 ps with 857 buffers. At the stage's end ``flow/grt_post.tcl`` read 330.2 to 374.9 ps (44.7 ps) and made no edit. ``flow/clock_arrivals.tcl`` (``global_route_rule``) reads the same on the written database, which the fit above takes to 339.5 to 387.8 ps routed (48.3 ps) before its residual. ``make hold-buffers`` counts 4,526 hold buffers (3,669 from the tree stage and 857), under 5,400, and ``make clock-rule`` finds all 1,138 tree nets on the rule::

  hold buffers 4526
  feeding: scan_input 281, data_input 524, logic_input 3416, memory_input 315, output_port 0
  behind: input_port 924, register 1766, memory 0, logic 1836, none 0

This global route database and its content sums are kept in the build folder for the detailed route.

Detailed route of the kept route
--------------------------------

``make eco`` was started at ``fcc5b71`` at 18:20 UTC on the kept build folder, 12 threads, ``ROUTE_CORES`` = 12, jemalloc for the router. Every stage's content sum up to the global route was unchanged and ``5_1_grt.odb`` was byte for byte the database of ``6d185ed``, so it began at the detailed route. From 19:03 to 20:33 a bench build of two threads ran beside it (``scripts/build_bench.sh``). The route stage took 9,553 s (2 h 39 min) and ended with no marker: 34,702 markers after the first iteration (36 min), then 3,824, 2,230, 62, 7, 6, 6 and 0, at 39,553 MB at its peak by the router's own count (40.5 GB resident).

The ECO round's first reading of the routed database, on its own extraction (``6_1_fill.log``)::

  [INFO FLW-0940] routed: worst setup slack 25.3 ps, worst hold slack 7.0 ps, 0 slew and 0 capacitance violations
  [INFO FLW-0903] clock balance, before: 17964 clk sinks at 339.1 to 390.9 ps (mean 363.8), spread 51.8 ps
  [INFO FLW-0909] fast corner before its balance: clk sinks at 208.8 to 268.8 ps (59.9 ps); slow corner 339.1 to 390.9 ps (51.8 ps)
  [INFO FLW-0914] fast corner after its balance: clk sinks at 210.5 to 265.4 ps (54.9 ps); slow corner 339.1 to 389.8 ps (50.6 ps)

The routed tree came out where the estimate with the clock rule's capacitance had put it: 339.1 to 390.9 ps against the 339.5 to 387.8 ps foretold. ``flow/clock_arrivals.tcl`` on the routed database with the round's extraction, against the global route's ``global_route_rule`` list (``scripts/clock_fidelity.py``)::

  estimate 330.2 to 374.9 ps (spread 44.7)
  routed   339.1 to 390.9 ps (spread 51.8)
  routed = 1.058 x estimate + -9.9 ps; residual sd 1.86 ps, -5.0 to 7.9 ps; correlation 0.985

The round's flavour balance at SS found the tree inside its window (0 swaps), and its fast-corner pass took FF from 59.9 to 54.9 ps with five swaps. It made no setup swap (25.3 ps), kept 25,593 slack-rich cells at the low threshold (setup 16.3 ps after them), and its hold repair began at 3.6 ps with 24 endpoints and ended at the 10.0 ps margin. The incremental global route of the hold buffers' 44 nets, ``scan_en`` among them, then stopped the round on ``GRT-0116`` (congestion), with every other net's wires kept, at 21:09. Where the congestion lay was not read: the error names no place. ``flow/eco.tcl`` now allows congestion in that route (the detailed router that follows resolves what the guides leave over, and the round fails on any marker that it leaves), and ``make eco`` went on at 21:11 from the routed database (``7c7aff2``).

The round's first route attempt stopped after about 32 minutes on DRT-1231, with no access point at ``u_chest/g_accumulate[3].g_slot[11].value[9]$_DFF_P_/SE`` (a scan-enable pin); the round routed that net again (FLW-0971) and began its second attempt, whose first iteration left 35 markers (38 after the next). It was still routing at 23:01 when the machine was shut down, and the build folder was lost with it. The incremental global route had written no congestion report, so ``flow/eco.tcl`` no longer names one.

Not done
--------

The ECO round, the final report and the sign-off of this route were not reached: the build folder was lost with the machine. The next layout is built from an empty folder (``make route``, then ``make signoff RECORD=1``), with its own record.
