Rebuild from a clean checkout on a replaced machine
===================================================

The build folder of the release run (runs/closure_eco2.rst) did not survive a change of machine, so the signed-off database, its GDS and the views written from it are no longer on disk; what stands of them is in the committed records. The flow was started again from an empty build folder on the new machine, at commit ``a1feabc`` (the release's flow inputs; since ``3c69835`` only documents, records and one comment of flow/extract.tcl have changed), with ``make grt NUM_CORES=8`` and then ``make route`` (seven threads), to see whether the committed files give the same stages again. The run was stopped once the router had ended its first iteration, because the router ran at about half its earlier speed on this machine and the rest of the route, the ECO round and a sign-off run could not end within the working session. No routed database was written.

Same figures, stage by stage
----------------------------

Every figure that the closure route recorded (runs/closure_route.rst) and that this run reached came out the same:

=====================================================  ========================  ========================
Figure                                                 Closure route 46632aa     This run, a1feabc
=====================================================  ========================  ========================
Cells after synthesis, area with memories              134,369, 22,928 um2       134,369, 22,928.27 um2
Setup repair after placement                           47 endpoints              47 endpoints, 11 buffers
Ring clock delay buffers (FLW-0932)                    11; 380.1 and 369.3 ps    11; 380.1 and 369.3 ps
Clock tree: slew misses, buffers for them              84; 1,013 in 82 nets      84; 1,013 in 82 nets
Clock tree: hold endpoints, hold buffers               2,725; 6,792              2,725; 6,792
Global route overflow                                  0                         0
Usage M2 to M7 (%)                                     50.7, 48.1, 29.8,         50.73, 48.14, 29.80,
                                                       14.1, 14.3, 0.3           14.13, 14.32, 0.30
Wirelength                                             1,118,605 um              1,118,605 um
Repair after global route: slew buffers                142 for 100 nets          142 for 100 nets
Setup estimate after its repair                        +0.3 ps, 21 endpoints     +0.345 ps, 21 endpoints
Hold buffers after global route                        474                       474
Router, iteration 0: violations                        35,157                    35,157
=====================================================  ========================  ========================

The router's own lines (log ``5_2_route.log`` as it stood when the run was stopped)::

  [INFO DRT-0267] cpu time = 01:33:26, elapsed time = 00:13:24, memory = 1883.75 (MB), peak = 1998.91 (MB)
  [INFO DRT-0195] Start 0th optimization iteration.
  [INFO DRT-0199]   Number of violations = 35157.
  [INFO DRT-0267] cpu time = 11:47:18, elapsed time = 01:44:27, memory = 38792.66 (MB), peak = 39887.38 (MB)
  [INFO DRT-0195] Start 1st optimization iteration.

Times
-----

================================  ======================  ======================
Stage                             Closure route           This run
================================  ======================  ======================
Synthesis to global route         not recorded whole      1 h 59 min
Clock tree and its repair         17 min 15 s             24 min
Global route and repair           27 min 16 s             38 min 30 s
  of which pin access             525 s                   877 s
Router: pin access                10 min 57 s             13 min 24 s
Router: iteration 0               49 min 5 s              1 h 44 min 27 s
Router: iteration 0, CPU time     5 h 31 min              11 h 47 min
================================  ======================  ======================

The router's CPU time doubled for the same work, with nothing else running beside it (load average 7.0 at seven threads), so the cores of this machine are slower, not shared. CI ran beside the first 10 minutes of the global placement, which took 35 min 36 s. The closure route's later iterations took 2 h 18 min at the earlier speed, so a clean ``make signoff`` on this machine would take longer than a working session.

What this shows and what it does not
------------------------------------

The committed files rebuild every stage up to the router's first iteration with the same cell counts, repairs, routing usage and violation count on a different machine, as a run pinned to a thread count should. It does not show the later router iterations, the ECO round, the final report, the GDS or a sign-off verdict again: those stand on the release run of runs/closure_eco2.rst alone, which went on from a kept build folder. A clean checkout has still not been built end to end in one run.
