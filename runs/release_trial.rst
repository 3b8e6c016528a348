Trial release run from an empty build folder
============================================

``make signoff RECORD=1`` was started at commit ``b596f12`` from an empty build folder, on a new machine of the same kind (15 cores, 47 GB), at 11:58 UTC. The commit gives the repairs after the tree a setup margin of 10 ps and the global route's repair a margin of 0 (``GRT_SETUP_SLACK_MARGIN``), and runs the stages before the route on 12 threads instead of 8. It was meant as the release run of release 1.1 if it reached ``SIGNOFF PASS``. The global route's setup repair stalled (below), but the routed database read setup +9.1 ps and hold +6.3 ps at the ECO round's start, so the run went on. No committed input of the flow has changed since ``b596f12`` (the later commits change records and the README only). The session ended in the ECO round's detailed route; the final report, the GDS and the sign-off command of this run have not run, and the run can go on from its kept build folder.

Stage times
-----------

From ``make stage-times`` (the flow's own logs), on this machine:

==============================  =========  ================
Step                            Elapsed    Peak memory
==============================  =========  ================
Synthesis (1_1 to 1_synth)      4 min 24   605 MB
Floorplan (2_1 to 2_4)          1 min 43   939 MB
Global placement (3_1 to 3_3)   33 min 15  1,359 MB
Resize, detailed placement      7 min 1    1,342 MB
Repair after placement          3 min 2    1,351 MB
Clock tree (4_1_cts)            17 min 37  2,601 MB
Global route (5_1_grt)          35 min 51  4,093 MB
Total to the global route       1 h 42 min 53 s
==============================  =========  ================

The global route's pin access took 7 min 23 s at 12 threads (31 min at 3 threads in the earlier tree trials), and the global router itself 6 min 11 s. The detailed route then started at about 13:45 UTC; its pin access took 5 min 24 s and its first iteration 43 min 19 s at 12 threads.

The tree is that of the earlier trials
--------------------------------------

The clock report (``make clock-report`` on ``4_cts.odb``) gave exactly the figures of tree D in runs/tree_plan.rst: ``clk`` 337.1 to 387.1 ps at SS (mean 362.5 ps, skew 50.0 ps, PASS), ``ring_clk`` 355.9 to 366.4 ps, ``clk`` 207.4 to 251.9 ps at FF (skew 44.5 ps). The tree step's repair with the 10 ps margin resized 71 cells (53 of them to the low-threshold flavour) and inserted 3,725 hold buffers, as tree E did. The placement at 12 threads is therefore the placement that 8 threads gave; the thread count of the stages before the route does not change their result here.

Global route
------------

Overflow 0 on every layer, 1,120,671 um of global wire, the ``clock_tree`` rule on 1,049 nets (FLW-0934). The repairs at the global route inserted 143 buffers for slew and load and then, with the setup margin of 0, repaired setup on global-route parasitics::

  [INFO RSZ-0094] Found 31 endpoints with setup violations.
       0* |  ... |    +0.0% | -116.930 | ... | u_chest/g_word_pair\[2\].value\[14\]$_DFF_P_/D
     103* |  ... |    +0.0% |  -20.616 | ... | u_chest/g_word_pair\[2\].value\[14\]$_DFF_P_/D
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 503 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 979 hold buffers.

The setup repair stalled at -20.6 ps from its 74th step on. With the margin of 10 ps at this step too (tree E, runs/tree_plan.rst), the same database had reached +4.0 ps before its hold repair, which then ran long. Hold was repaired to its 10 ps margin here.

Hold buffers after the tree and the global route (``make hold-buffers`` on ``5_1_grt.odb``): 4,704 in all, under the target of 5,400::

  hold buffers 4704
  feeding: scan_input 322, data_input 938, logic_input 3245, memory_input 229, output_port 0
  behind: input_port 1163, register 1687, memory 0, logic 1854, none 0

``make report-paths`` on ``5_1_grt.odb`` (placement estimate, clock wires on M5) read -20.3 ps, at ``u_cov_acc/g_word[0].value[45]``, a select path whose buffer ``u_cov_acc/place8903`` (BUFx2) drives 31 loads at 127.6 ps of slew; stall +71.4 ps, broadcast +75.2 ps from and +334.5 ps to the lane registers.

Where setup fails at the global route
-------------------------------------

A scratch session routed ``5_1_grt.odb`` again with the flow's layer settings (flow/route_layers.tcl) and timed it on global-route parasitics at SS. Its router settings are not the flow's, so its slack (-50.7 ps, 21 endpoints below 0) is not the flow's -20.6 ps, but its failing endpoints are those of the flow's repair: 15 of the 21 are registers of ``u_chest/g_word_pair[2]`` and ``g_word_pair[3]``, then ``u_cov_acc/g_word[0].value[45]``, three of ``u_chest/g_pilot[1]``, the write data of the estimate memory and the enable of ``g_word_pair[2]``'s clock gate. The worst path runs from ``g_word_pair[2].value[15]`` through ``u_chest/place9425`` (BUFx3, 11 loads, 43.1 fF, 141 ps of slew) into an AND3x1 that takes 211.8 ps, and most of its cells are already in the low-threshold flavour.

The registers of those word pairs are spread over the die by the placement (``3_6_place_repair_timing.odb``, a scratch count)::

  u_chest/g_word_pair[0]   40 regs  x  92.5- 107.8  y   8.1-  21.3
  u_chest/g_word_pair[1]   40 regs  x  96.3- 106.6  y  14.3-  91.5
  u_chest/g_word_pair[2]   40 regs  x  91.5- 245.5  y  19.2-  34.6
  u_chest/g_word_pair[3]   40 regs  x  98.0- 139.6  y  43.2- 102.3
  u_cov_acc/g_word[0]      64 regs  x 175.8- 231.4  y  27.0-  94.2

``g_word_pair[2]`` spans 154 um. The same spread is what the tree's leaf split met (FLW-0937: 4 of 7 registers of one of its leaves up to 97.1 um from the buffer). Each word pair's 40 registers feed the write word of the estimate memory and the combine logic, and read the antenna pick, so the placer draws them between those. The placement estimate after the tree saw these paths with slack (+44.3 ps at ``g_word_pair[2].value[14]``), and only the global route's wires showed them; the repairs after the tree therefore had nothing to aim at.

What it decides
---------------

- The setup margin after the tree alone does not carry setup through the global route: the global route's repair stalls on paths that the placement estimate did not show. The cause is in the placement of the ``u_chest`` word-pair registers, and the next change is there (keeping each word pair together, or weighting those nets), judged at the global route before a route.
- 4,704 hold buffers after the global route, against 4,392 in tree D's trial without any setup margin.
- The stages up to the global route took 1 h 43 min at 12 threads (about 2 h 30 min in the earlier trials at 8 and 3 threads).
- The router's first iteration is unchanged by this commit (below). The route converged in seven iterations, and the routed database read setup +9.1 ps (below), 29.7 ps better than the global route's estimate.

First iteration of the detailed route
-------------------------------------

::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0      0    182      0    350      0     81      0     45      0
  EOL                  0      0   1522      0    216      0    126      0     29      0     37      0      8
  Metal Spacing       70      0    742      0   1615      0    166      0    337      0    352      0     17
  Recheck             40      0   7099      0   3967      0    879      0    209      0     32      0      2
  Short                0      3   2264     84    506     26    204     54    250      3    219      4      3
  eolKeepOut           0      0  10602      0    816      0    599      0    120      0    135      0     24
  [INFO DRT-0199]   Number of violations = 34039.
  [INFO DRT-0267] cpu time = 08:20:27, elapsed time = 00:43:19, memory = 4398.85 (MB), peak = 38603.27 (MB)

34,039 markers, two thirds on M2 as before (runs/route_markers.rst), at a peak of 38,603 MB by the router's count.

The second iteration left 3,699 markers after 1 h 6 min 9 s (1 h 18 min in the trimmed tree's route, runs/route_tree.rst), at a peak of 39,452 MB by the router's count::

  [INFO DRT-0199]   Number of violations = 3699.
  [INFO DRT-0267] cpu time = 12:48:49, elapsed time = 01:06:09, memory = 4457.26 (MB), peak = 39452.23 (MB)

The route then converged: 2,252 markers after the third iteration (34 min 13 s), 47 after the fourth (14 min 53 s), 1 after the fifth (7 min 42 s), 1 after the sixth, 0 after the seventh (55 s). The router's own total was 2 h 47 min 16 s at 12 threads, the step (``5_2_route``) 2 h 54 min 34 s (10,474 s), against 3 h 44 min for the trimmed tree's route; its peak was 39,452 MB by the router's count and 40,399,080 KB resident by the step's count, 871,162 um of wire and 1,398,204 vias::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 30:59:10, elapsed time = 02:47:16, memory = 5866.53 (MB), peak = 39452.23 (MB)
  Elapsed time: 2:54:34[h:]min:sec. CPU time: user 114124.20 sys 1780.02 (1106%). Peak memory: 40399080KB.

The peak resident size is 40.4 GB in decimal units (39.45 GiB) and the router's count 39,452 MB; against the target of at most 40 GB it passes in binary units and misses by 0.4 GB in decimal ones.

ECO round
---------

The ECO round (flow/eco.tcl) timed the routed database on its extracted parasitics, read for both corners::

  [INFO FLW-0940] routed: worst setup slack 9.1 ps, worst hold slack 6.3 ps, 0 slew and 0 capacitance violations
  [INFO FLW-0946] routed hold slack 6.3 ps against a margin of 8.0 ps: hold repair
  [INFO RSZ-0046] Found 2 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2 hold buffers.
  [INFO FLW-0942] 4 nets rerouted: u_chest/_01600_, u_select/_0323_, net16369, u_select/net16370

Setup at SS on the routed database is 29.7 ps better than the global route's repair left it, and 0.9 ps short of the release target of +10 ps.

The ECO round's detailed route started at 16:46 UTC. Its first iteration again walked the whole die, although only four nets had lost their wires: 30% of it after 12 min 16 s, with 5 markers and up to 36.6 GB resident::

    Completing 20% with 0 violations.
    elapsed time = 00:07:50, memory = 36588.12 (MB).
    Completing 30% with 5 violations.
    elapsed time = 00:12:16, memory = 17284.12 (MB).

It got past the point where the trimmed tree's ECO route had stopped with DRT-1231 (about ten minutes in, runs/route_tree.rst), and it was stopped unfinished at 17:05 UTC, when the session ended. Whether it ends with no marker, and what the final report and the sign-off command read, is not known.
