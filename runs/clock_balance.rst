Clock balance on the global route's estimate
============================================

Why
---

The release run of commit ``5728b87`` (runs/release_run.rst) met every
sign-off item, but ``make clock-report`` failed on its final database: the
``clk`` registers' arrivals at SS spread from 313.6 to 431.0 ps (skew
117.4 ps against 60, insertion 431.0 ps against 400), while the tree's own
placement estimate, on which ``flow/clock_trim.tcl`` had balanced it, read
337.1 to 387.1 ps (50.0 ps).

Which estimate foretells the routed tree
----------------------------------------

``flow/clock_arrivals.tcl`` wrote the arrival of every ``clk`` register
(17,941) at SS on the release run's databases, and
``scripts/clock_fidelity.py`` fitted the routed arrivals to each estimate by
least squares. Routed is the route stage's database (``5_route.odb``, before
the ECO round) with its extraction by ``flow/extract.tcl``; the global route's
estimate is ``estimate_parasitics -global_routing`` on ``5_1_grt.odb`` with
the guides that it keeps.

=============================== =============== ============================== ============== ===========
Estimate                        Spread          Routed against estimate        Residual sd    Correlation
=============================== =============== ============================== ============== ===========
placement, clock wires on M5    337.1-387.1 ps  0.678 x + 113.3 ps             18.32 ps       0.365
global route                    345.5-506.4 ps  0.751 x + 55.2 ps              4.14 ps        0.978
routed (extracted)              313.6-431.0 ps
=============================== =============== ============================== ============== ===========

The placement estimate of the tree on the routed database's placement was
within 0.9 ps of the tree stage's own at every register, so the cells that the
later repairs placed did not move the tree; its wires did. Net by net (the
final database, placement estimate against extraction), most stages of the
tree differ by under a picosecond, and a few nets in the channel estimator's
word-accumulation slots of port pair 3 and in the covariance accumulator's
read branch differ by 10 to 27 ps of wire delay and up to 15 ps of buffer
delay. The global route sees those detours and layers, and its residual
stays within -11.0 to +9.9 ps of the fitted line.

Balance on the routed database, rejected
----------------------------------------

A scratch session on the route stage's database with its extraction moved
late branches from LVT to SLVT, branch by branch, from the root down, with no
wire changed. The skew went from 117.4 to 82.5 ps in seven rounds (118 cells)
and stopped there: the early side, the ungated register tree, spreads over
62 ps by itself, and its cells were already SLVT. Setup at SS went from
+9.13 to -9.38 ps, since the repairs after the tree had timed the data paths
against the late clocks. A balance has to come before the repairs, on an
estimate that foretells the route.

Balance at the global route
---------------------------

``flow/grt_pre.tcl`` is now the global route's first hook. After the layer
settings and the tree's routing rule (``flow/route_layers.tcl``) it runs the
pin access and a global route, estimates the parasitics from it, and hands
them to ``flow/clock_balance.tcl``. The stage then routes the whole design
again as before and repairs the data paths against the balanced tree.

Each round takes the window of 56 ps that holds the most registers and ends
at or below 448 ps, in the estimate's own terms (about 42 and 392 ps routed by
the fit above), and walks the tree from the root:

- a cell whose registers all lie inside the window is left with its subtree;
- a cell whose registers are all late, with 8 ps to spare at the early end,
  goes from LVT to SLVT; one that is already SLVT, under a buffer of the tree,
  moves to the net that drives that buffer if its earliest register then stays
  inside the window, and a buffer so left without loads is taken out (these
  were the builder's delay chains over branches that routed late);
- a cell whose registers are all early, with 8 ps to spare at the late end,
  goes from SLVT to LVT, or gets a ``BUFx2`` ahead of it (three at most);
- any other cell is passed and its children visited.

A swap or delay buffer that pushes the cell's registers out of the other side
of the window is undone and the cell held. The new nets get the
``clock_tree`` rule.

Trials in a scratch session on the tree stage's database of the release run
(one corner, SS; the global route rebuilt there):

=============================================== ============================ ================================
Levers                                          Estimate, before and after   Edits kept
=============================================== ============================ ================================
swaps and delay buffers                         369.6-523.8 to 394.3-481.6   242 swaps, 46 delay buffers
                                                (154.2 to 87.2 ps)
and buffers of one load taken out               to 365.4-437.3 (71.9 ps)     39 swaps, 16 delay buffers,
                                                                             5 buffers taken out
and late cells moved above their buffer         to 355.2-417.7 (62.5 ps)     38 swaps, 25 delay buffers,
                                                                             7 cells moved, 3 buffers out
=============================================== ============================ ================================

In the first trial the late tail sat under the builder's delay chains, all
already SLVT. The last trial's 62.5 ps would read about 47 ps routed by the
fit, plus the residual.

The flow run
------------

``make signoff RECORD=1`` at ``245f360`` from the kept build folder of the
release run. The clock tree stage ran again, since its sum covers
``flow/backend.mk``, which names the new hook, and gave a database equal byte
for byte to the release run's. In the global route stage, with both corners
loaded, the balance took the estimate's register spread from 137.6 ps
(369.6 to 507.2 ps) to 57.0 ps (376.1 to 433.1 ps) in nine rounds: 38 flavour
swaps, 20 delay buffers, 7 cells moved above their buffer. The stage then
stopped in its ``repair_design`` with ``[ERROR EST-0104] inconsistent
parasitics state``: the estimator keeps a list of the nets that changed
outside a repair's incremental mode, a global route estimate does not clear
it, and a placement estimate does. A scratch session on the release run's
global route database showed the error after one flavour swap and a global
route estimate, and no error with a placement estimate between them.
``flow/grt_pre.tcl`` now ends with that estimate (``aff70ea``), and
``make signoff RECORD=1`` ran again from the clock tree stage's database.
The stage gave 947 hold buffers (the release run's: 979), and its setup repair
went from -126.3 ps to -10.9 ps at the estimate, two endpoints left in the
``u_chest`` word pairs (the release run's: -116.9 to -4.4 ps). On that
database the global route's estimate read the registers from 332.4 to
409.9 ps (77.5 ps), measured as in the fit above; the balance's own last
round had read 57.0 ps before the stage's repairs and its second global
route. By the fit, 77.5 ps reads as about 58 ps routed.

The detailed route at 12 threads left 34,329 markers after its first
iteration (27 min 41 s, peak 38,536 MB; the release run's: 34,039) and 3,559
after the second. The route ended after 1 h 51 min 29 s (``Elapsed``
line of the stage), 0 markers, 40,421,400 KB peak resident (the release
run's: 40,451,084 KB).

Routed, on the route stage's database and the ECO round's extraction of it
(``flow/clock_arrivals.tcl``, then ``scripts/clock_fidelity.py`` against the
global route database's estimate)::

  17941 registers
  estimate 332.4 to 409.9 ps (spread 77.5)
  routed   303.1 to 365.5 ps (spread 62.4)
  routed = 0.863 x estimate + 15.9 ps; residual sd 3.97 ps, -15.1 to 10.4 ps; correlation 0.950

The registers' skew went from 117.4 to 62.4 ps and the latest arrival from
431.0 to 365.5 ps. 454 registers arrive before 308 ps (the earliest,
``u_lane[3].u_lane/staging``) and 222 after 360 ps (the latest,
``u_cov_acc/g_word[1]``), so the 2.4 ps above the target are not one branch.

The ECO round read the routed database::

  [INFO FLW-0940] routed: worst setup slack 2.4 ps, worst hold slack -1.0 ps, 0 slew and 0 capacitance violations
  [INFO FLW-0946] routed hold slack -1.0 ps against a margin of 6.0 ps: hold repair
  [INFO RSZ-0032] Inserted 14 hold buffers.

Setup at SS binds on one endpoint only, ``u_cov_acc/g_word[0].value[32]``
(+2.42 ps; the next endpoint is at +15.29 ps): from
``u_cov_acc/write_proc[1]`` through a buffer tree of fanout 22 to 43, with an
``OA21x2`` that drives 34.7 fF at 177 ps of slew on the way. The release run
had +9.2 ps on the ``u_chest`` word pairs.

The ECO round of that run, with the file of ``aff70ea`` (no swaps), read
hold -1.0 ps and inserted 14 hold buffers, rerouting 36 nets. Its reroute's
first iteration, which in the release run's ECO round left 27 markers over the
whole die, stood at 17,888 at 80% this time (24 at 20%, 6,570 at 30%,
12,661 at 60%; 5_eco_route.log). Why was not found. The run was stopped
there at 07:12 UTC, before the end of that iteration, since its final report
and sign-off could not have ended within the working session; the flow
stages up to the route stand in the build folder.

A last balance on the routed parasitics
---------------------------------------

With the tree this close, flavour swaps alone can close the rest without a
wire changed. ``flow/clock_balance.tcl`` takes its wiring edits off on
request, and a scratch session on the route stage's database with its
extraction (SS only; window 56 ps, ceiling 398 ps, guard 3 ps) made seven
swaps in two rounds::

  [INFO FLW-0903] clock balance, before: 17947 clk sinks at 303.1 to 365.5 ps (mean 333.5), spread 62.4 ps
  [INFO FLW-0905] clock balance round 0: window 303.7 to 359.7 ps, 6 edits (0 delay buffers), 0 undone
  [INFO FLW-0903] clock balance, round 1: 17947 clk sinks at 303.8 to 359.8 ps (mean 333.2), spread 55.9 ps
  [INFO FLW-0906] clock balance: 7 flavour swaps, 0 delay buffers kept, 0 cells moved above their buffer, 0 buffers so left without loads taken out

The sinks here are the registers and the six memory clock pins, as
``make clock-report`` counts them. Setup at SS went from +2.42 to +7.04 ps on
the same endpoint, and the next endpoints stayed at +15.4 ps and above. The
ECO round now makes this balance first (``flow/eco_edits.tcl``) and takes its
hold decision after it; the same scratch session, sourcing that file, gave the
same seven swaps and ran ``repair_timing -hold`` after them without the
estimator's EST-0104. The flow run above had already started its ECO round
with the earlier file, so this balance has not yet been through a flow run.
