Detailed route of the trimmed tree
==================================

The trimmed tree's global route (``5_1_grt.odb`` of ``b4523d2``: tree F, the memory clock buffers, the trim and the ``clock_tree`` rule; runs/tree_plan.rst) was routed to the end in the kept build folder with the route settings of ``4de15d1`` (12 threads, jemalloc, markers reported after every iteration). Its content sums were those of the head for every stage up to the global route when the route began, so ``make route`` started from that global route. The leaf split and the trunk in the low-threshold flavour (``2f89422``, ``4ef8ad8``) came after it and are not in this route. The split tree's own tree step and global route ran beside it in copies of the build folder on three threads.

Iterations
----------

The router's own lines (``5_2_route.log``):

=========  =========  ============  ==============
Iteration  Markers    Elapsed       Peak (router)
=========  =========  ============  ==============
pin access --         6 min 28 s    1,808 MB
0          34,957     54 min 23 s   38,510 MB
1          3,660      1 h 18 min    39,314 MB
2          2,105      44 min 14 s   39,314 MB
3          54         21 min 27 s   39,314 MB
4          10         4 min 15 s    --
5          9          50 s          --
6          9          42 s          --
7          0          10 min 0 s    --
=========  =========  ============  ==============

::

  [INFO DRT-0267] cpu time = 39:57:54, elapsed time = 03:34:26, memory = 5620.95 (MB), peak = 39314.28 (MB)
  Total wire length = 867750 um.
  Total number of vias = 1394862.
  Elapsed time: 3:43:20[h:]min:sec. CPU time: user 147193.04 sys 1993.40 (1113%). Peak memory: 40257824KB.

The route stage (route, fill cells, the stage's database and constraints) took 13,427 s, 3 h 43 min 47 s. The peak is 39,314 MB by the router's count, which is 40,257,824 KiB of resident memory by ``time`` (38.4 GiB, 41.2 x 10^9 bytes); release 1.1's target of 40 GB is met by the router's count and by GiB, not in units of 10^9 bytes. The three iterations that rip up every worker (0 to 2) take 2 h 57 min of the 3 h 34 min; from iteration 3 on only the workers with markers are routed again. Release 1.0's closure route took 3 h 7 min at seven threads on a faster host.

After iteration 1 (``python3 flow/route_markers.py`` on ``5_route_drc.rpt-1.rpt``): end-of-line keep-out on M2 1,356, metal spacing on M3 453, recheck on M2 439 and M3 278, end-of-line spacing on M2 267, shorts on M2 120; 2,830 between signal nets, 608 between a signal net and a supply. The densest 20 um tiles are again in the north-west corner (138 markers at x = 0, y = 100 um, 125 at 20, 120, 120 at 40, 120). The nine that stayed from iteration 5 to 6 were metal spacing on M3 between signal wires and the supply straps (seven) and end-of-line rules at one of them.

The router's schedule (three full passes, then passes over the workers with markers) and its batch structure are the router's own: the batch is a checkerboard colour of the 7 x 7 gcell workers (gcells of 0.57 um, 536 x 268 on this die), and every worker of a batch holds its data until the batch ends, which is why the peak follows the die and not the thread count (runs/route_memory.rst).

What this means for a clean run
-------------------------------

On this machine: synthesis to placement about 57 min, the tree step 29 min and the global route 62 min at three threads (runs/tree_plan.rst), the route 3 h 44 min at 12 threads, then the ECO round, the final report, the GDS and the sign-off command (58 min for release 1.0's closure run). That is more than one working session of six hours, so the release run goes on from its kept build folder in a second session, as release 1.1 allows once the attempts to shorten it are made; the attempts so far are jemalloc and 12 threads for the route (the first iteration from 1 h 44 min to 54 min) and the ECO round at the route's threads.

ECO round
---------

The ECO round of ``4de15d1`` was then run on that routed database (the ORFS command line of ``make eco``, 12 threads, jemalloc), since ``make eco`` would have rebuilt the tree of the later commits first. On the routed database, timed from its own extraction:

::

  [INFO FLW-0940] routed: worst setup slack 8.4 ps, worst hold slack 4.1 ps, 1 slew and 0 capacitance violations
  [INFO FLW-0946] routed hold slack 4.1 ps against a margin of 8.0 ps: hold repair
  [INFO RSZ-0032] Inserted 12 hold buffers.

Setup at SS was +8.4 ps against release 1.1's target of +10 ps, which led to the setup margin of 10 ps for the repairs after the tree and at the global route (runs/tree_plan.rst). The hold repair needed 12 buffers to reach +8.3 ps in its own estimate; 24 nets lost their wires.

Its detailed route stopped in the first pass of its first attempt, about 20 minutes in:

::

  [ERROR DRT-1231] Pin u_chest/g_accumulate\[2\].g_slot\[9\].value\[11\]$_DFF_P_/SE does not have access point

That pin is on ``net10817``, a leaf of the scan-enable tree, whose wires had not been touched; the flop stands at (35.7, 144.5) um, in the north-west corner. A second run took the wires of the nets of every cell that abuts a new cell as well (38 more nets), and caught the error, read the pin from the router's output (``5_eco_route.log``, since the error's message is the bare code), took that pin's net's wires and routed again, up to three times (FLW-0971). The same pin stopped its first attempt, so the neighbours' step did not reach the cause and was dropped; the retry is kept (``1825899``). The second attempt passed the point where the first had stopped, but its first pass counted 6,610 markers at 30% of the die, where a route that keeps every wired net should find few. Whether they come from a second ``detailed_route`` in one session or from the round itself is not known. The run was stopped at the end of the session, about an hour and a half in, without a database; the ECO round has not yet completed on a routed database of the planned tree.
