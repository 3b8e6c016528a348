Release run of release 1.1 from an empty build folder
=====================================================

``make signoff RECORD=1`` was started at commit ``7554f2c`` from an empty build folder, on a new machine of the same kind (15 cores, 47 GB; no build folder of an earlier session was on it), at 17:50 UTC. Against the trial run of ``b596f12`` (runs/release_trial.rst) the commit changes one input: the ECO round's hold margin is 6 ps, release 1.1's target, instead of 8 ps (flow/eco_edits.tcl). The trial's routed database read +6.3 ps of hold, and the margin of 8 ps then cost two hold buffers whose reroute walked the whole die. Later commits add ``make clock-power`` (flow/clock_power.tcl, project.mk), records and documents; none of them is an input of a flow stage (the stage sums in the Makefile list the inputs).

Stage times
-----------

From ``make stage-times`` (the flow's own logs), on this machine:

==============================  =========  ================  =====================
Step                            Elapsed    Peak memory       Trial run (b596f12)
==============================  =========  ================  =====================
Synthesis (1_1 to 1_synth)      2 min 51   605 MB            4 min 24
Floorplan (2_1 to 2_4)          1 min 22   939 MB            1 min 43
Global placement (3_1 to 3_3)   22 min 32  1,357 MB          33 min 15
Resize, detailed placement      4 min 55   1,342 MB          7 min 1
Repair after placement          2 min 1    1,352 MB          3 min 2
Clock tree (4_1_cts)            10 min 54  2,614 MB          17 min 37
Global route (5_1_grt)          24 min 19  4,096 MB          35 min 51
Total to the global route       1 h 8 min 54 s               1 h 42 min 53 s
==============================  =========  ================  =====================

All stages ran on 12 threads. This machine is about 1.5 times as fast as the trial's on every stage; the thread count is the same.

Clock tree
----------

``make clock-report`` on ``4_cts.odb`` gives the figures of tree D (runs/tree_plan.rst) and of the trial run again: ``clk`` 337.1 to 387.1 ps at SS (mean 362.5 ps, skew 50.0 ps, PASS), ``ring_clk`` 355.9 to 366.4 ps; ``clk`` 207.4 to 251.9 ps at FF (skew 44.5 ps)::

  SS clk: 17947 sinks, insertion 337.1 to 387.1 ps (mean 362.5, limit 400), skew 50.0 ps (limit 60) PASS
  SS ring_clk: 236 sinks, insertion 355.9 to 366.4 ps (mean 359.6, limit 400), skew 10.5 ps (limit 60) PASS
  FF clk: 17947 sinks, insertion 207.4 to 251.9 ps (mean 225.4, limit 400), skew 44.5 ps (limit 60) PASS
  FF ring_clk: 236 sinks, insertion 209.1 to 216.2 ps (mean 212.5, limit 400), skew 7.1 ps (limit 60) PASS

Release 1.0's tree, rebuilt for comparison
------------------------------------------

Release 1.0's database no longer exists, so its flow was run again from a worktree of its commit ``3c69835`` into a build folder of its own, up to its clock tree (``make cts NUM_CORES=3``, 17:52 to 18:41 UTC, beside this run). The same scripts of the current head then read both ``4_cts.odb`` files: ``make clock-report`` (release 1.0's limits of 450 ps and 120 ps given to it), ``make hold-buffers`` and the new ``make clock-power``. Release 1.0's tree figures before its ECO round's hand edits are those that its records give (319.2 to 453.9 ps at SS).

=====================================  ===============================  ===============================
Figure (``4_cts.odb``)                 Release 1.0 (``3c69835``)        Release 1.1 (this run)
=====================================  ===============================  ===============================
``clk`` at SS                          319.2 to 453.9 ps, skew 134.8    337.1 to 387.1 ps, skew 50.0
``clk`` at FF                          193.5 to 267.3 ps, skew 73.8     207.4 to 251.9 ps, skew 44.5
``ring_clk`` at SS                     378.4 to 386.2 ps                355.9 to 366.4 ps
Hold buffers of the tree step          6,792                            3,725
Clock network power, TT (method        28.27 mW of 443.3 mW (6.4%)      29.34 mW of 456.5 mW (6.4%)
below)
=====================================  ===============================  ===============================

``make clock-power`` reports the timer's power groups at TT on placement estimates, with every clock toggling at its frequency, every clock gate taken as open and the timer's default data activity. Its totals are far above the workload's (the sign-off reads 77.5 mW for release 1.0), so only its ``Clock`` group, the tree's buffers, gates and the nets that they drive, is compared. Release 1.1's tree takes 1.07 mW (3.8%) more than release 1.0's stock tree by this method: it has more buffers (gate clusters of four, memory clock buffers, split leaves) and its top levels are in the low-threshold flavour. Release 1.0's hand edits of its ECO round are not in its figure.

Global route
------------

Overflow 0 on every layer, the ``clock_tree`` rule on 1,049 nets (FLW-0934). The setup repair on global-route parasitics went from -116.9 ps to -19.9 ps, where it stalled from about its 100th step, and its last pass left -4.4 ps on one endpoint; the trial run's repair had stalled at -20.6 ps on the same endpoint. With the same inputs at the same thread count, the repair took a different course on this machine::

       0* | ... |    +0.0% | -116.930 |    -6493.5 |    -1935.2 |     31 | u_chest/g_word_pair\[2\].value\[14\]$_DFF_P_/D
     125* | ... |    +0.0% |  -19.943 |    -5816.5 |      -19.9 |     31 | u_chest/g_word_pair\[2\].value\[14\]$_DFF_P_/D
    final | ... |    +0.0% |   -4.440 |    -5639.8 |       -4.4 |      1 | u_chest/g_word_pair\[2\].value\[14\]$_DFF_P_/D
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 503 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 979 hold buffers.

Hold buffers after the tree and the global route (``make hold-buffers`` on ``5_1_grt.odb``), against release 1.0's flow run again to its global route from the worktree (``make grt NUM_CORES=2``, 19:10 to 20:00 UTC, beside this run's detailed route) and read by the same script:

==========================  ==========================  ==========================
Kind                        Release 1.0 (rebuilt)       Release 1.1 (this run)
==========================  ==========================  ==========================
feeding scan inputs         2,262                       322
feeding data inputs         945                         938
feeding logic inputs        4,304                       3,245
feeding memory inputs       400                         229
behind input ports          1,167                       1,163
total                       7,518                       4,704
of them after the tree      6,792                       3,725
==========================  ==========================  ==========================

::

  release 1.1:
  hold buffers 4704
  feeding: scan_input 322, data_input 938, logic_input 3245, memory_input 229, output_port 0
  behind: input_port 1163, register 1687, memory 0, logic 1854, none 0
  release 1.0, rebuilt:
  hold buffers 7518
  feeding: scan_input 2262, data_input 945, logic_input 4304, memory_input 400, output_port 0
  behind: input_port 1167, register 3945, memory 0, logic 2406, none 0

The script counts the cells that the resizer names ``holdN``. For release 1.1 its count equals the sum of the resizer's own lines (3,725 + 979). For release 1.0 the resizer's lines give 6,792 + 474 = 7,266, the figure that release 1.0's records give, and the script counts 7,518 on the rebuilt database; the 252 between them were not traced. Either way the tree and the global route of release 1.1 insert about 2,600 to 2,800 fewer hold buffers, most of them on scan inputs (1,940 fewer) and logic inputs behind registers; the buffers behind the element and LLR input ports (about 1,160) are the same in both, since they come from the ports' budgets and not from the tree.

Detailed route
--------------

The route repeats the trial's iteration by iteration, on this faster machine, at 12 threads (``ROUTE_CORES``) with jemalloc:

=========  ========  =============  ====================  ========================
Iteration  Markers   Elapsed        Trial run (b596f12)   Router's peak (MB)
=========  ========  =============  ====================  ========================
1          34,039    28 min 25 s    43 min 19 s           38,635
2          3,699     37 min 49 s    1 h 6 min 9 s         39,503
3          2,252     23 min 38 s    34 min 13 s           39,503
4          47        12 min 4 s     14 min 53 s           39,503
5          1         5 min 25 s     7 min 42 s            39,503
6          1         0 s            --                    39,503
7          0         38 s           55 s                  39,503
=========  ========  =============  ====================  ========================

::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 19:51:42, elapsed time = 01:48:04, memory = 5814.89 (MB), peak = 39503.01 (MB)
  Elapsed time: 1:52:58[h:]min:sec. CPU time: user 73454.55 sys 967.83 (1097%). Peak memory: 40451084KB.

871,162 um of wire and 1,398,204 vias, as in the trial. The step (``5_2_route``) took 1 h 52 min 58 s; its peak was 39,503 MB by the router's count and 40,451,084 KB resident by the step's count: 38.6 GiB, or 40.5 GB in decimal units. Against the target of at most 40 GB it passes in binary units and misses by 0.5 GB in decimal ones; the router's own count (39,503 MB, in units of 2^20 bytes) is the one the target was set against in release 1.0's records (43.8 GB then).

The first iteration's 34,039 markers, by layer and rule, are those of the trial (runs/release_trial.rst) to the marker: two thirds on M2, mostly end-of-line keep-out and the router's rechecks, which its later iterations clear (runs/route_markers.rst).

ECO round
---------

::

  [INFO FLW-0940] routed: worst setup slack 9.1 ps, worst hold slack 6.3 ps, 0 slew and 0 capacitance violations
  [INFO FLW-0946] routed hold slack 6.3 ps against a margin of 6.0 ps: no new cells
  [INFO FLW-0945] swapped: worst setup slack 9.1 ps, worst hold slack 6.3 ps, 141632 nets keep their wires

The routed database, timed from its own extraction with the SPEF read for each corner, meets the hold target (+6.3 ps at FF) and misses the setup target by 0.9 ps (+9.1 ps at SS, target +10). The round makes no edit: its swap list is empty, and no hold buffer is needed at the margin of 6 ps. The routed wires stand as the router left them, so no clock net loses its rule or its wires.

Final report, GDS and sign-off of ``7554f2c``
---------------------------------------------

The final report read the same slack (FLW-0960: setup +9.1 ps, hold +6.3 ps); the final report step took 8 min 18 s and the GDS 16 s. ``make signoff RECORD=1`` ended at 21:53:24 UTC, 4 h 2 min 55 s after its start in the empty build folder: the flow 3 h 17 min 20 s by the steps' own times (11,840 s), the sign-off command and the own checks beside it 45 min 10 s (2,710 s)::

  SIGNOFF FAIL sanok_csi (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
  sign-off command and own checks: 2710 s elapsed
  sign-off command exit 1, own checks exit 2

The sign-off's one failure::

  FAIL  slack        35 of 36 items passed, 582 s
        fail hold/shift/FF: -0.009613 ns (at least 0), u_ring/main_addr[10]$_DFFE_PP_/QN to u_regs/access_addr[10]$_DFFE_PP_/D; 14 of 55707 endpoints miss, by 0.08021 ns in all

and two of the own checks failed: ``scan-shift`` and ``clock-report`` (below). Every other check passed, DRC on the run's draw among them. Figures of the sign-off's report (``report.json``; the run's ``runs/signoff.csv`` was not committed, since the run failed):

=====================================  ==========================  ==========================
Figure                                 Release 1.0 (``3c69835``)   This run (``7554f2c``)
=====================================  ==========================  ==========================
setup, SS, ``func``                    +14.3 ps                    +9.1 ps
hold, FF, ``func``                     +1.5 ps                     +6.3 ps
hold, FF, ``shift``                    met                         -9.6 ps (14 endpoints)
power at TT, workload test             77.518 mW                   77.523 mW
 of it the clock network               not reported then           13.40 mW (17.3%)
placed cells                           143,699                     142,166
cell area                              20,584 um2                  20,392 um2
clock skew, sign-off's figure          --                          108.8 ps
``clk`` port registers, farthest from  30.5 ps (window 45.2)       34.5 ps at SS, 28.4 at TT,
the mean                                                           25.8 at FF (window 45.2)
clock slew at TT                       57.5 ps                     39.6 ps
static IR drop                         1.48% (VSS)                 1.48% (10.4 mV)
wire, vias                             865,440 um                  871,162 um, 1,398,204
=====================================  ==========================  ==========================

Own checks of that run on ``6_final.odb`` other than the two that failed::

  clock tree nets 1049, without the clock_tree rule 0                 (make clock-rule)
  clock tree nets 1049, without the clock_tree rule 1                 (make clock-rule-fails, must fail: it does)
  cells 141030: LVT 112704, SLVT 28326, RVT 0; SLVT share 20.1% (limit 28%)
  worst slack max 9.13
  stall worst setup slack 130.1 ps at u_cov_acc/g_multiplier[0].u_gate_high/u_icg/ENA
  broadcast (from) worst setup slack 75.5 ps at u_lane[1].u_lane/weight_re[7]$_DFF_P_/D
  broadcast (to) worst setup slack 366.6 ps at u_lane[1].u_lane/input_valid$_SDFF_PP0_/D
  scan: 18177 of 18177 scan flops on 8 chains, 2272 to 2273 flops each
  check_floorplan: pass
  FOURSTATE PASS

Shift-mode hold between the ring node and the register bank
-----------------------------------------------------------

In the shift mode one tester clock drives ``clk`` and ``ring_clk``, and capture paths run between the ring node and the register bank. The functional constraints bound that crossing by a maximum delay of 900 ps and leave its hold out, and flow/repair.sdc, which every repair of the flow reads, is built on them, so no repair ever saw these paths: they are held by the ``ring_clk`` root delay (FLW-0932), which matches the two ends' mean arrivals on the tree's placement estimate. A scratch session on ``6_final.odb`` with the functional constraints, the SPEF at FF and the two hold exceptions of the crossing taken away (``unset_path_exceptions -hold``) read the sign-off's figure exactly::

  u_regs/access_addr[10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  247.20  237.59   -9.61 (VIOLATED)
  ...
                 182.71  182.71   clock network delay (propagated)      (ring_clk, at u_ring/main_addr[10])
                 233.97  233.97   clock network delay (propagated)      (clk, at u_regs/access_addr[10])

14 endpoints miss, all of them ``u_regs/access_addr`` and ``access_data`` bits and the flag: the register bank's clock arrives 51 ps after the ring node's at FF on the routed database. Since ``ring_clk``'s period (8,138 ps) is nine times ``clk``'s, both clocks have an edge at 0 in the functional constraints, and that hold check is the shift mode's. Commit ``8a39e8c`` takes the two exceptions away in the ECO round only, so that its hold repair buffers those paths to the round's margin; in the functional mode the buffers cost nothing, since the crossing is bounded to 900 ps there.

Scan shift simulation
---------------------

``make scan-shift`` failed to compile the final netlist: the tree's trim (flow/clock_trim.tcl) swaps 10 of the 351 clock gates to ``ICGx1_ASAP7_75t_SL``, and the simulation had a model of the ``_L`` cell only::

  %Error-MODMISSING: build/sanok_csi/results/asap7/sanok_csi/base/6_final.v:297249:2: Cannot find file containing module: 'ICGx1_ASAP7_75t_SL'

Commit ``cb7a7fc`` gives the simulation the same model under the other flavour's name (the cells have the same function and pins), and ``make scan-shift`` on the same final netlist then passed::

  SCAN SHIFT PASS after 4626 shift cycles

Clock skew after routing
------------------------

``make clock-report`` on ``6_final.odb`` (the SPEF of the final report, the database read with its hierarchy) failed at SS::

  SS clk: 17947 sinks, insertion 313.6 to 431.0 ps (mean 359.0, limit 400), skew 117.4 ps (limit 60) FAIL
  SS ring_clk: 236 sinks, insertion 346.5 to 356.2 ps (mean 350.3, limit 400), skew 9.7 ps (limit 60) PASS

The same tree read 337.1 to 387.1 ps (skew 50.0 ps) on its placement estimate (above), and the sign-off's own figure on the routed database is 108.8 ps. A scratch session grouped the 17,947 register clock pins by leaf net and compared each leaf's mean arrival at SS on ``4_cts.odb`` (placement estimate, clock wires at M5's resistance) with ``6_final.odb`` (the SPEF): every leaf of the ungated register tree arrives 20 to 35 ps earlier after routing, and the gated branches 40 to 59 ps later, the latest being ``u_cov_acc/g_read[1]`` (367 ps estimated, 426 ps routed), the ``u_select`` and ``u_lane`` branches next. The clock path of ``u_cov_acc/g_read[1].value[53]`` stage by stage, estimate against route::

  clkbuf_1_1_0_clk        25.7   45.2 ps
  clkbuf_2_2_0_clk        28.9   51.2 ps
  u_cov_acc/g_read[1].u_gate/u_icg (GCLK)   32.2   56.2 ps

The gate tree's upper nets and the nets into the clock gates take about 20 ps of wire delay each once routed, which the estimate does not see; the register tree's first levels come out a little faster. The tree was balanced, trimmed and judged on that estimate (runs/tree_plan.rst), and was never read on a routed database before this run. The skew target (60 ps) and the insertion target (400 ps) are therefore missed on the final database, and ``make clock-report`` fails; the sign-off's clock checks (port window, clock slew) pass. A what-if in a scratch session on a copy of ``6_final.odb`` with its SPEF at SS walked the tree up from every ``clk`` register, gave each clock cell the mean arrival of the registers below it, swapped the low-threshold cells whose registers average more than a threshold above the mean to the super-low-threshold flavour (``replace_cell``, same footprint and pins, so no wire changes), and timed again with the same SPEF::

  before: clk 313.6 to 431.0 ps, mean 359.0, skew 117.4
  swap L to SL where the cell's sinks average over mean+30 (273 cells): clk 313.6 to 405.2 ps, mean 356.2, skew 91.6
  swap L to SL where the cell's sinks average over mean+15 (249 cells): clk 313.6 to 396.1 ps, mean 354.2, skew 82.5
  swap L to SL where the cell's sinks average over mean+0 (895 cells): clk 313.6 to 396.1 ps, mean 343.9, skew 82.6

(the counts are cumulative). Swaps alone would bring the insertion under 400 ps and the skew to about 82 ps; the remaining 22 ps is the early side, the ungated register tree, which a swap cannot slow down with the two flavours that the flow uses. The what-if did not time setup or hold with the swaps. Next: balance and trim the tree on global-route or routed parasitics of the clock nets, and judge it on a routed database.

ECO round of ``8a39e8c``
------------------------

``make signoff RECORD=1`` at ``8a39e8c`` was started at 21:29 UTC in the same build folder. The content sums redid only the ECO round and what follows it::

  [INFO FLW-0940] routed: worst setup slack 9.1 ps, worst hold slack 6.3 ps, 0 slew and 0 capacitance violations
  [INFO FLW-0946] routed hold slack -9.6 ps against a margin of 6.0 ps: hold repair
  [INFO RSZ-0046] Found 15 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 15 hold buffers.
  [INFO FLW-0942] 30 nets rerouted: u_ring/_0023_, u_ring/_0026_, ... u_ring/net16383

With the crossing's hold exceptions taken away, the round read the sign-off's -9.6 ps and buffered 15 endpoints. The router's first iteration walked the whole die for the 30 nets (25 min 32 s, 33 markers, peak 43,332 MB by the router's count) and its second cleared them (26 min 12 s, 0 markers); the router's total was 51 min 45 s, the step's 1 h 1 min 15 s at a peak of 44,372,536 KB resident::

  [INFO DRT-0199]   Number of violations = 33.
  [INFO DRT-0267] cpu time = 04:36:48, elapsed time = 00:25:32, memory = 7480.84 (MB), peak = 43332.55 (MB)
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 05:00:38, elapsed time = 00:26:12, memory = 7994.23 (MB), peak = 43332.55 (MB)
  [ERROR FLW-0967] the ECO route wrote no marker report (.../5_eco_drc.rpt)

The round then stopped: the router writes its marker report only when markers are left, and the round took the missing file for a route that could not be judged. This was the first ECO reroute of the flow to end. Commit ``5728b87`` reads the count from the router's own last ``Number of violations`` line in the round's log instead, and still fails when the log has none (tried on the round's log, 0; on a copy without those lines, no count; on a log whose last count is 5, 5). The sign-off command ran beside this ECO round's first half, so the router's peak here was reached with the sign-off's processes of the earlier run still resident (5.9 GB in swap at the time).

ECO round of ``5728b87``
------------------------

``make signoff RECORD=1`` at ``5728b87`` was started at 22:35 UTC in the same build folder; the content sums again redid only the ECO round and what follows it, and the round repeated the previous one to the marker (15 hold buffers, 30 nets; 33 markers after the first iteration, 0 after the second)::

  [INFO DRT-0199]   Number of violations = 33.
  [INFO DRT-0267] cpu time = 05:21:48, elapsed time = 00:27:58, memory = 10488.58 (MB), peak = 43305.78 (MB)
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 05:14:43, elapsed time = 00:27:21, memory = 10105.79 (MB), peak = 43305.78 (MB)
  [INFO FLW-0969] ECO route: no marker left
  [INFO FLW-0943] after the ECO: worst setup slack 9.2 ps, worst hold slack 6.3 ps, 0 slew and 0 capacitance violations
  Elapsed time: 1:07:31[h:]min:sec. CPU time: user 41122.32 sys 835.27 (1035%). Peak memory: 44345116KB.

The hold figure after the round includes the crossing's paths. The round's reroute took 55 min 20 s at 12 threads for 30 nets, two passes over the whole die, and peaked at 43,306 MB by the router's count (44.3 GB resident), above the target of 40 GB and above the route's own peak (39,503 MB): the router's memory in its first iteration does not follow the number of nets to route.

Views of the final database of ``5728b87``
------------------------------------------

``make views NUM_CORES=2``, then ``make views-check`` and ``make views-check-fails``, ran from ``6_final.odb`` beside the sign-off command (23:53 to 00:21 UTC); every view was written, every read-back check passed, and ``views-check-fails`` caught every planted fault (``views-check-fails: every planted fault was caught``). From the wrapper against flat timing (``sanok_csi_wrapper_vs_flat_ss.csv`` and ``_ff.csv``), worst port of each kind, the resets left out:

=========================================  ==========================  ==========================
Figure                                     SS                          FF
=========================================  ==========================  ==========================
flat hold at the inputs, at the budgets    +12.6 ps (``elem_tuser[0]``)  +4.5 ps (``ring_in_data[13]``)
flat hold at the outputs                   +73.7 ps (``llr_out_data[5]``)  +28.3 ps (``llr_out_data[5]``)
wrapper less flat, hold at the inputs      up to +24.2 ps (``scan_in[7]``)  up to +16.5 ps (``scan_in[7]``)
wrapper less flat, setup at the outputs    down to -74.6 ps (``rpt_tdata[22]``)  down to -42.1 ps (``rpt_tdata[58]``)
=========================================  ==========================  ==========================

The Liberty models' clock tree arcs of these views were not read for this record.

Sign-off of ``5728b87``
-----------------------

The final report read setup +9.2 ps and hold +6.3 ps (FLW-0960). ``make signoff RECORD=1`` at ``5728b87`` ended at 00:38:19 UTC, 2 h 3 min after its start in the kept folder (ECO round 1 h 7 min 31 s, final report and GDS, sign-off command and own checks 46 min 37 s)::

  SIGNOFF PASS sanok_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  sign-off command and own checks: 2797 s elapsed
  sign-off command exit 0, own checks exit 2

The sign-off command passes every check, DRC on the run's draw and the slack check in both modes at every corner (36 of 36 items); runs/signoff.csv is that run's record. Of the own checks, all pass except ``make clock-report``::

  SS clk: 17947 sinks, insertion 313.6 to 431.0 ps (mean 359.0, limit 400), skew 117.4 ps (limit 60) FAIL
  SS ring_clk: 236 sinks, insertion 346.4 to 356.2 ps (mean 350.3, limit 400), skew 9.8 ps (limit 60) PASS

and at FF, read in a session of its own since the check stops at SS::

  FF clk: 17947 sinks, insertion 193.8 to 286.4 ps (mean 229.0, limit 400), skew 92.6 ps (limit 60) FAIL
  FF ring_clk: 236 sinks, insertion 203.5 to 211.2 ps (mean 207.4, limit 400), skew 7.7 ps (limit 60) PASS

The other own checks::

  clock tree nets 1049, without the clock_tree rule 0                 (make clock-rule; clock-rule-fails fails as it must)
  cells 141045: LVT 112719, SLVT 28326, RVT 0; SLVT share 20.1% (limit 28%)
  worst slack max 9.17
  stall worst setup slack 130.1 ps at u_cov_acc/g_multiplier[0].u_gate_high/u_icg/ENA
  broadcast (from) worst setup slack 75.5 ps at u_lane[1].u_lane/weight_re[7]$_DFF_P_/D
  broadcast (to) worst setup slack 366.3 ps at u_lane[1].u_lane/input_valid$_SDFF_PP0_/D
  SCAN SHIFT PASS after 4626 shift cycles
  scan: 18177 of 18177 scan flops on 8 chains, 2272 to 2273 flops each

Figures of the sign-off's report against release 1.0's release run:

=====================================  ==========================  ==========================
Figure                                 Release 1.0 (``3c69835``)   This run (``5728b87``)
=====================================  ==========================  ==========================
setup, SS                              +14.3 ps                    +9.2 ps (``func``), +401.6 ps (``shift``)
hold, FF                               +1.5 ps                     +6.3 ps in both modes
power at TT, workload test             77.518 mW                   77.523 mW
 of it the clock network               not reported then           13.40 mW (17.3%)
placed cells (sign-off's count)        --                          142,181
cells (``make vt-share``)              143,699                     141,045
cell area                              20,584 um2                  20,394 um2
hold buffers                           7,266                       4,719 (4,704 + 15)
clock skew, sign-off's figure          --                          108.8 ps
``clk`` port registers, farthest from  30.5 ps (window 45.2)       34.5 ps at SS, 28.4 at TT,
the mean                                                           25.8 at FF (window 45.2)
clock slew at TT                       57.5 ps                     39.6 ps
static IR drop, worse rail             1.48%                       1.48% (10.4 mV)
wire, vias                             865,440 um                  871,174 um, 1,398,269
=====================================  ==========================  ==========================

What it decides
---------------

- A clean ``make signoff`` of this flow runs from an empty folder to its verdict in about 4 h on this machine (route 1 h 53 min at 12 threads); the ECO round costs another hour whenever it adds cells, since its reroute walks the whole die twice.
- The planned tree gives the hold buffers (4,719 against 7,266), the clock slew (39.6 ps) and the rule on every tree net that release 1.1 asks for, and the same power, but its balance holds only on the placement estimate: routed, ``clk`` skew is 117.4 ps at SS. The tree has to be balanced and judged on routed clock parasitics; the swap what-if above bounds what an ECO can do.
- The shift-mode crossing between the ring node and the register bank needs a hold check in the flow's repairs; the ECO round now gives it one.
- Release 1.1 is not done: ``make clock-report`` fails, and setup at SS is +9.2 ps against +10.

After the run, flow/clock_report.tcl and flow/clock_power.tcl were given one reader of the database, its constraints and its parasitics (flow/timed_database.tcl), in place of two copies of it. Run again on the same databases, they gave the figures above unchanged (``SS clk: 17947 sinks, insertion 313.6 to 431.0 ps (mean 359.0, limit 400), skew 117.4 ps (limit 60) FAIL`` on ``6_final.odb``; ``clock network 29.340 mW of 456.452 mW`` on ``4_cts.odb``).
