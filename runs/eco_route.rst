ECO route in a process of its own
=================================

Why
---

The ECO round of the balanced tree's route (``aff70ea``, runs/clock_balance.rst) added 14 hold buffers, and 36 nets lost their wires. Its detailed route, run inside the round's own openroad session, stopped in the first pass of its first iteration::

    Completing 20% with 0 violations.
    elapsed time = 00:05:36, memory = 36547.66 (MB).
  [ERROR DRT-1231] Pin u_chest/g_accumulate\[2\].g_slot\[0\].value\[26\]$_DFF_P_/SE does not have access point
  [WARNING FLW-0971] ECO route, attempt 1: no access point at u_chest/g_accumulate\[2\].g_slot\[0\].value\[26\]$_DFF_P_/SE, so net10815 is routed again

The trimmed tree's ECO route had stopped in the same way on the flop beside it, ``g_slot[9].value[11]`` (runs/route_tree.rst). The round's retry, in the same session, then counted these markers in its first pass::

    Completing 30% with 6570 violations.
    Completing 60% with 12661 violations.
    Completing 80% with 17888 violations.

The route stage of the same commit, which routes from nothing, counted 6,610, 12,721 and 17,836 at the same points of its first pass. The retry was routing the whole design again: after the failed route, the session's database no longer held the wires. That run was stopped at 80% (07:12 UTC, runs/clock_balance.rst). Its session peaked at 43,303 MB by the router's count, against 38,536 MB in the route stage, since the round's timer and parasitics stay loaded.

What was read
-------------

Scratch sessions on that commit's routed database (``5_route.odb``) and on the round's placed database, with the same 14 buffers:

- ``pin_access`` gave every signal pin a preferred access point in both (495,919 and 495,955 pins, none without). The SE pin of that flop (``SDFHx1_ASAP7_75t_L`` at (35.694, 141.480) um, R0) keeps its preferred point at (1.215, 0.045) um from the cell's corner, on M1, in both.
- The SE pin has an M2 shape from x = 35.905 to 36.923 um and M1 shapes at both ends. The routed wire of ``net10815`` meets it on M2 at x = 35.910 um, the west end; the preferred point is at x = 36.909 um, the east end. A line of the router's gcell grid (570 nm pitch, x = 36.480 um) lies between them.
- In the router's source (its worker's net set-up), DRT-1231 is raised when none of a pin's access points lies inside the worker's box, for a pin that a wire of the net meets inside that box. Why this session's access points for that pin differ from those that the route stage's wire used was not found: an attempt to list every pin's access points from the database failed, since the database's lists of all access points per pin are not reachable from Tcl or Python in this build.

What changed (flow/eco.tcl)
---------------------------

The round writes the placed database (``6_1_eco_placed.odb``) and routes it in an openroad process of its own, which runs ``flow/eco.tcl`` again with ``ECO_ROUTE_DB`` set: it loads the database as the route stage does, routes, checks the markers (FLW-0967, FLW-0968, FLW-0969), puts the fill back, writes ``6_1_fill.odb`` and times it (FLW-0943). When that process stops on DRT-1231, the round's session, which still holds the placed database with its wires, takes the wires of the named pin's net, writes the database again and starts a new route process, up to three times (FLW-0971; FLW-0972 when the process fails otherwise).

Trial
-----

The changed round on the same routed database (ORFS ``do-6_1_fill`` on the kept build folder of ``aff70ea`` with the new file, 10 threads), from 08:30 UTC: the flavour balance (7 swaps, setup +2.4 to +7.0 ps, spread 62.4 to 55.9 ps), hold -1.0 ps at FF, 14 hold buffers, 36 nets without wires, as in the flow run. The route process loaded the database at 3,117 MB (the round's session had started its router at 7,280 MB). Its first attempt stopped on the same pin, after finishing the pass up to 50%::

    Completing 20% with 0 violations.
    elapsed time = 00:06:11, memory = 31689.11 (MB).
  [ERROR DRT-1231] Pin u_chest/g_accumulate\[2\].g_slot\[0\].value\[26\]$_DFF_P_/SE does not have access point
    Completing 50% with 24 violations.
    elapsed time = 00:14:08, memory = 38064.44 (MB).
  Error: eco.tcl, 99 DRT-1231
  [WARNING FLW-0971] ECO route, attempt 1: no access point at u_chest/g_accumulate\[2\].g_slot\[0\].value\[26\]$_DFF_P_/SE, so net10815 is routed again

The second attempt, from the rewritten database::

    Completing 20% with 0 violations.
    elapsed time = 00:05:40, memory = 31685.67 (MB).
    Completing 30% with 24 violations.
    elapsed time = 00:08:51, memory = 12383.05 (MB).

It passed the failing pin's box without the error and counted 24 markers at 30%, the count of the first attempt there, not the 6,570 of a route from nothing: the wires were kept. The round's session held 4,373,460 KB resident meanwhile. The trial was stopped there at 09:11 UTC, to leave the memory to the release run's route; whether the second attempt ends with no marker was not seen.

The end of the route process (load, marker check, fill, supplies, ``6_1_fill.odb``, extraction and FLW-0943) was run once on its own, with the router replaced by a stub that prints a zero count, on the placed database of the trial: it placed 163,181 fill cells, wrote the database and timed it (hold -10.0 ps there, since the stub left the 36 nets without wires). That run first stopped on ``No fillers found for SLVTN`` (DPL-0050) when given the low-threshold fill cells alone; the round passes the masters that the routed database had, of both flavours.

Open
----

The second attempt was not run to its end; another pin may stop it later in its first pass, which the round allows for three times. The cause of the access-point difference is not found.

Setup swaps
-----------

Setup at SS on the balanced tree's route was +2.4 ps, and +7.0 ps after the round's flavour balance, against release 1.1's +10 ps; the worst path ends at ``u_cov_acc/g_word[0].value[32]`` (runs/clock_balance.rst). The round now swaps, while the worst setup slack is below 10 ps, every low-threshold cell of the worst path's data cells (the launching register left out) to its super-low-threshold twin, and takes a round back that does not better the worst slack (flow/eco_edits.tcl, FLW-0907, FLW-0908). In a scratch session on that route's database and extraction (SS libraries only, the functional constraints of the repairs), after the balance::

  [INFO FLW-0908] setup swaps, round 0: worst setup slack 7.0 to 15.4 ps at u_cov_acc/g_word[0].value[32]$_DFF_P_/D, 10 cells: u_cov_acc/place8906, u_cov_acc/wire15337, u_cov_acc/load_slew15336, u_cov_acc/place8905, u_cov_acc/place8903, u_cov_acc/_37085_, u_cov_acc/_37086_, u_cov_acc/_37087_, u_cov_acc/_37103_, u_cov_acc/_37104_
  [INFO FLW-0907] setup swaps: 10 cells to the super-low threshold, worst setup slack 7.0 to 15.4 ps (target 10.0 ps)

A first form read the path's end after the swaps and crashed the timer (signal 6 in its property lookup), since a swap rebuilds the timing graph; the path's end and cells are now read before any swap. Hold at FF after the swaps was not read in that session (it loads the SS libraries only); the round's hold decision follows them.

Flow run
--------

``make signoff RECORD=1`` was started at ``234700f`` at 07:46 UTC from an empty build folder. Its global route database came out byte for byte that of ``aff70ea`` (``cmp`` of ``5_1_grt.odb``), and its route took 1 h 43 min 36 s at 12 threads with 0 markers and 40,435,160 KB peak resident. Synthesis to placement took 37 min, the clock tree 13 min 54 s and the global route 52 min 40 s. The two commits above (``159611e``, ``676c432``) change only ``flow/eco.tcl``, ``flow/eco_edits.tcl`` and documents, which no stage before the ECO round reads (their content sums are those of ``eco.sum`` alone), and were made before the run reached that round, so the round ran with them. Its log (``6_1_fill.log``)::

  [INFO FLW-0940] routed: worst setup slack 2.4 ps, worst hold slack -1.0 ps, 0 slew and 0 capacitance violations
  [INFO FLW-0906] clock balance: 7 flavour swaps, 0 delay buffers kept, 0 cells moved above their buffer, 0 buffers so left without loads taken out
  [INFO FLW-0907] setup swaps: 10 cells to the super-low threshold, worst setup slack 7.0 to 15.4 ps (target 10.0 ps)
  [INFO FLW-0946] routed hold slack -1.0 ps against a margin of 6.0 ps: hold repair
  [INFO RSZ-0032] Inserted 14 hold buffers.
  [WARNING FLW-0971] ECO route, attempt 1: no access point at u_chest/g_accumulate\[2\].g_slot\[0\].value\[26\]$_DFF_P_/SE, so net10815 is routed again
  [WARNING FLW-0971] ECO route, attempt 2: no access point at u_lane\[3\].u_lane/offset_rank2\[5\]$_DFF_P_/SE, so net11247 is routed again
  [INFO DRT-0199]   Number of violations = 72.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 8.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 08:43:58, elapsed time = 00:47:56, memory = 4654.66 (MB), peak = 39089.89 (MB)
  [INFO FLW-0969] ECO route: no marker left
  [INFO FLW-0943] after the ECO: worst setup slack 15.4 ps, worst hold slack 1.9 ps, 0 slew and 0 capacitance violations
  Error: eco.tcl, 99 invoked "return" outside of a proc.
  [ERROR FLW-0972] the ECO route process failed (attempt 3): child process exited abnormally

The second attempt stopped on another scan-enable pin, in ``u_lane[3]``, at the end of its first pass; the third routed to no marker in four iterations (the first two each walked the whole die, 21 and 24 min), with the router's peak at 39,090 MB and 40,028,052 KB resident for the step. The route process had then written ``6_1_fill.odb`` and timed it, and failed on its last line: a ``return`` outside a procedure, which the stub trial above did not meet, since there the file was sourced from another script. The step took 1 h 38 min 49 s and the run stopped with the error at 12:52 UTC, 5 h 6 min after its start. The line is now ``exit 0`` (checked on a two-line script: ``return`` there exits with status 1, ``exit 0`` with 0).

Hold at FF after the round is +1.9 ps against the +6 ps target: the resizer placed the 14 buffers for 6 ps on the parasitics of the new nets without wires, and the routed wires took 4.1 ps of it back.

Continuation
------------

The database that the route process wrote is the one that the corrected file would have written, since the correction is the line after it. The run was therefore continued from the build folder by hand, with no flow input changed: the ORFS step that copies the constraints (``do-6_1_fill.sdc``) was run, ``eco.sum`` was rewritten for the corrected file and ``6_1_fill.odb`` touched, so that ``make signoff`` (without ``RECORD``, so runs/signoff.csv keeps the release run's record) went on with the final report, the GDS and the sign-off from 13:40 UTC. This is not the clean run that release 1.1 asks for.

Sign-off of the continued run
-----------------------------

``make signoff`` (no ``RECORD``) from 13:40 UTC at ``062d091``: the final report (451 s), the GDS and, side by side, the sign-off command and the own checks (2,250 s). Stage times of the whole run, from the flow's logs (``make stage-times``): synthesis to placement 2,316 s, clock tree 833 s, global route 3,159 s, route 6,216 s (39,487 MB), fill 12 s, ECO round 5,929 s (39,089 MB), final report 451 s. From the sign-off command's report::

  SIGNOFF PASS sanok_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  setup_slack_func_SS_ns 0.015361   hold_slack_func_FF_ns 0.002034   hold_slack_shift_FF_ns 0.002034
  power_mw 77.693   clock_power_mw 13.501   ir_drop_pct 1.48

From ``make clock-report`` (build/signoff/own_clock-report.log)::

  SS clk: 17947 sinks, insertion 303.8 to 359.8 ps (mean 333.2, limit 400), skew 56.0 ps (limit 60) PASS
  SS ring_clk: 236 sinks, insertion 346.6 to 357.0 ps (mean 350.2, limit 400), skew 10.4 ps (limit 60) PASS
  FF clk: 17947 sinks, insertion 190.0 to 253.8 ps (mean 210.3, limit 400), skew 63.8 ps (limit 60) FAIL
  FF ring_clk: 236 sinks, insertion 203.7 to 211.8 ps (mean 207.2, limit 400), skew 8.1 ps (limit 60) PASS

The own checks passed except ``make clock-report``, which holds the 60 ps limit at FF too and fails there on 63.8 ps. Against release 1.1's targets: setup at SS +15.4 ps (met), hold at FF +2.0 ps (missed, target +6), ``clk`` skew at SS 56.0 ps and insertion 303.8 to 359.8 ps (met), total power 77.693 mW (missed, release 1.0 77.518 mW; clock network 13.50 mW). Hold buffers, clock slew at TT, SLVT share and port windows were not read from this run. ``make views`` was not run on it.
