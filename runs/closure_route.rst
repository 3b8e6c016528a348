Closure route
=============

The fixes of the first full pass's failures were put into one build: the timer agreement (runs/timer_agreement.rst), placement without the routability mode (runs/place_routability.rst), the narrower M8 straps (runs/grid_stacks.rst), and the scan enable, ring clock, lockup latch and scan port changes (runs/scan_clocks.rst). The kept build folder of the first pass was rebuilt from synthesis, because the ``func`` constraints changed, with ``make grt NUM_CORES=8`` and then ``make route`` (seven threads) at commit 46632aa. The RTL is the frozen 0732cec.

Synthesis to global route
-------------------------

Synthesis gives 134,369 cells (22,928 um2 with the memories), as before. The global placer reports the same density warning (GPL-0302) and, with the routability mode off, keeps the uniform density. The setup repair after placement took 47 endpoints from -159.6 ps to +1.0 ps.

The first clock tree stage was stopped. The slew repair after the stitching (new in this build, to 80% of the limits) rebuilt the tree of ``scan_en``, and the repair constraints then timed ``scan_en`` at 1.1 GHz into every scan enable pin::

  [INFO RSZ-0038] Inserted 1013 buffers in 82 nets.
  [INFO RSZ-0094] Found 14843 endpoints with setup violations.
         0* | ... | -1773.226 | -7688.0 | -11391431.0 |  14843 | u_report/head_data\[34\]$_DFFE_PP_/SE

``scan_en`` switches only between shift and capture at the tester clock, where the ``shift`` constraints time its transition, so flow/repair.sdc leaves its setup at 1.1 GHz out and keeps its hold (commit 46632aa). The clock tree stage then ran in 17 min 15 s:

::

  [INFO FLW-0932] 11 delay buffers on ring_clk: mean arrival 380.1 ps at the ring node, 369.3 ps at the register bank
  [INFO RSZ-0034] Found 84 slew violations.
  [INFO RSZ-0038] Inserted 1013 buffers in 82 nets.
  [INFO RSZ-0094] Found 47 endpoints with setup violations.
  [INFO RSZ-0046] Found 2725 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 6792 hold buffers.

The global route (27 min 16 s, pin access 525 s) needed 15 extra iterations and ended without overflow and without removing any clock net's non-default rule. Its repair inserted 142 buffers for 100 slew misses at 80% of the limits, then met setup (+0.3 ps on its estimate, 21 endpoints repaired) and hold with the 10 ps margin (474 hold buffers).

=========================================  ==================  ==================
Global route                               First full pass     This build
=========================================  ==================  ==================
Overflow                                   0                   0
Nets whose non-default rule was removed    11                  0
Usage M2, M3, M4                           49.2, 48.5, 32.8%   50.7, 48.1, 29.8%
Usage M5, M6, M7                           18.9, 17.6, 1.0%    14.1, 14.3, 0.3%
Wirelength                                 1,191,087 um        1,118,605 um
Setup after its repair (estimate)          -110.6 ps           +0.3 ps
Hold buffers, tree and global route        6,229 and 328       6,792 and 474
SLVT share                                 19.8% (final)       19.6%
Utilization                                58.0% (final)       58.7%
=========================================  ==================  ==================

``make check-floorplan`` and ``make vt-share`` pass on ``5_1_grt.odb``.

Detailed route, to convergence
------------------------------

``make route`` was started again at the beginning of the next working session from the kept ``5_1_grt.odb`` (same commit inputs: the content sums of every stage up to the route were unchanged, so only the route ran), at seven threads, and ran to its own end in 3 h 7 min 21 s with no violation left. The router's own lines (log ``5_2_route.log``):

::

  [INFO DRT-0267] cpu time = 01:16:12, elapsed time = 00:10:57, memory = 1883.61 (MB), peak = 1998.63 (MB)
  [INFO DRT-0195] Start 0th optimization iteration.
  [INFO DRT-0199]   Number of violations = 35157.
  [INFO DRT-0267] cpu time = 05:31:35, elapsed time = 00:49:05, memory = 38391.70 (MB), peak = 40272.16 (MB)
  [INFO DRT-0195] Start 1st optimization iteration.
  [INFO DRT-0199]   Number of violations = 3977.
  [INFO DRT-0267] cpu time = 07:36:19, elapsed time = 01:07:17, memory = 40345.34 (MB), peak = 43843.02 (MB)
  [INFO DRT-0195] Start 2nd optimization iteration.
  [INFO DRT-0199]   Number of violations = 2411.
  [INFO DRT-0267] cpu time = 05:06:37, elapsed time = 00:45:11, memory = 39689.80 (MB), peak = 43843.02 (MB)
  [INFO DRT-0195] Start 3rd optimization iteration.
  [INFO DRT-0199]   Number of violations = 59.
  [INFO DRT-0267] cpu time = 02:03:20, elapsed time = 00:18:18, memory = 39370.73 (MB), peak = 43843.02 (MB)
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 20:54:39, elapsed time = 03:07:21, memory = 39370.76 (MB), peak = 43843.02 (MB)
  Total wire length = 865442 um.
  Total number of vias = 1420840.
  [INFO ANT-0002] Found 0 net violations.

Iterations 0 to 2 repeated the stopped run's counts exactly (35,157 and 3,977, then 2,411), as a route at a fixed thread count should. Iteration 3, the first that reroutes only around the markers, took the count from 2,411 to 59, and iterations 4 to 6 to 0 in under eight minutes. The peak memory, 43.8 GB of the machine's 47 GB, came in iteration 1: above the stopped attempt's 42.7 GB at the same seven threads and the first full pass's 43.4 GB at eight, so one thread fewer bought no dependable room. Wire length by layer: M2 176,402, M3 311,157, M4 211,638, M5 85,646, M6 78,523, M7 2,074 um.

===================================  ===================  ===================
Detailed route                       First full pass      This build
===================================  ===================  ===================
Threads                              8                    7
Pin access                           9 min 38 s           10 min 57 s
Iteration 0: time, violations        52 min 42 s, 36,559  49 min 5 s, 35,157
Iteration 0: peak memory             41.2 GB              40.3 GB
Iteration 1: time, violations        76 min, 4,834        67 min 17 s, 3,977
Iteration 1: peak memory             43.4 GB              43.8 GB
Iteration 2: time, violations        not run              45 min 11 s, 2,411
Iteration 3: time, violations        not run              18 min 18 s, 59
Iterations 4 to 6                    not run              7 min 24 s, 6, 6, 0
Whole route                          stopped              3 h 7 min 21 s, 0
===================================  ===================  ===================

Detailed route, first attempt, stopped
--------------------------------------

``make route`` ran the router to its own iteration limit at seven threads and was stopped in its third iteration, 2 h 15 min in, because the route, the ECO stage and a sign-off run could no longer end within the working session. No routed database was written. The router's own lines:

::

  [INFO DRT-0267] cpu time = 01:02:42, elapsed time = 00:08:59, memory = 1883.53 (MB), peak = 1998.25 (MB)
  [INFO DRT-0199]   Number of violations = 35157.
  [INFO DRT-0267] cpu time = 05:10:00, elapsed time = 00:45:56, memory = 38767.55 (MB), peak = 39812.23 (MB)
  [INFO DRT-0199]   Number of violations = 3977.
  [INFO DRT-0267] cpu time = 07:41:03, elapsed time = 01:08:03, memory = 40857.48 (MB), peak = 42721.17 (MB)
      Completing 20% with 3977 violations.
      elapsed time = 00:09:41, memory = 42289.36 (MB).

===================================  ===================  ===================
Detailed route                       First full pass      This build
===================================  ===================  ===================
Threads                              8                    7
Pin access                           9 min 38 s           8 min 59 s
Iteration 0: time, violations        52 min 42 s, 36,559  45 min 56 s, 35,157
Iteration 0: peak memory             41.2 GB              39.8 GB
Iteration 1: time, violations        76 min, 4,834        68 min 3 s, 3,977
Iteration 1: peak memory             43.4 GB              42.7 GB
Iteration 2                          not run              20% in 9 min 41 s
===================================  ===================  ===================

One thread fewer took 1.4 to 0.7 GB off the peaks, so the router's memory hardly follows its thread count here, against the suggestion that it is proportional to it. It grows during iteration 0 as the workers finish and stays at its level while the violations fall by nine tenths. The placement fix took iteration 1's count from 4,834 to 3,977 only, so the north-west corner was not the main source of the violations that survive iteration 1. Where the 3,977 lie is not known, because the router writes its marker report only at the end. The next route starts at the beginning of a working session.

ECO stage
---------

``make eco`` first stopped at two faults of the hook, both fixed in commit 0590e77: ORFS sources the hook inside a procedure, so the folder variable that the hook's procedures share had to be global, and the router refuses the old ``-bottom_routing_layer`` and ``-top_routing_layer`` flags (DRT-0509), so the reroute takes the layers of ``set_routing_layers``. The round then ran at eight threads, its first full run on a routed database of this size. The timing of the routed database, from the flow's own extraction with the SPEF read for each corner:

::

  [INFO FLW-0940] routed: worst setup slack 14.3 ps, worst hold slack -2.5 ps, 0 slew and 0 capacitance violations
  [INFO RSZ-0034] Found 18 slew violations.
  [INFO RSZ-0038] Inserted 21 buffers in 18 nets.
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 5 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -2.499 |  -7.690 | u_est_hi/u_macro/wd_in[16]
  [INFO RSZ-0032] Inserted 5 hold buffers.
  [INFO FLW-0945] repaired: worst setup slack 14.3 ps, worst hold slack 0.0 ps before the reroute
  [INFO FLW-0942] 481 nets rerouted
  [INFO DRT-0199]   Number of violations = 3684.
  [INFO DRT-0267] cpu time = 05:37:04, elapsed time = 00:44:01, memory = 45261.45 (MB), peak = 47420.44 (MB)

The 18 slew misses are those over 80% of the limit (the repair's margin); none is over the limit itself. The detailed placement after the repair moved cells by 229.5 um in all, one by 41.4 um, which put 481 nets on the reroute list for 26 new buffers.

The reroute was no incremental route. Its first iteration worked over the whole die for 44 min, as long as the first iteration of the whole route, left 3,684 violations on a database that had none, and peaked at 47.4 GB, more than the machine's free memory (a 16 GB swap file was added by hand while it ran, and stayed unused). Iterations 1 and 2 of the whole route had taken 67 and 45 min, so the round would have cost about as much as the route, and the sign-off run would not have ended within the working session. It was stopped in its second iteration. The repair is held back in flow/eco.tcl (commit bcf5068), so the routed database stands as it was routed, with its hold miss of 2.5 ps at the write data of ``u_est_hi``.

What the next ECO round needs: cells other than the new and resized ones locked around the detailed placement, so that only the repair's own nets are rerouted; the reroute at the route's thread count; and the cause of the whole-die first iteration found in the router's own lines (the guides that ``global_route -end_incremental`` writes for nets that kept their wires, or the router's treatment of unchanged wires). The hold margin of the repair before the route is the other way to the same end: the global route's repair met hold with 10 ps on its estimate, and the extracted route lost 12.5 ps of it at the memory's write data.
