Closure build: ECO round for hold and the clock tree
====================================================

The closure build's sign-off run (runs/signoff_closure.rst, flow ``bcf5068``) left two classes open: hold at FF (-2.5 ps on five endpoints, the write data of ``u_est_hi``) and the clock tree (two port registers outside the sign-off's window at SS and TT, 78.1 ps of clock slew at TT on five pins, and a skew of 131.9 ps at SS against the block's own 120 ps). A new tree and route do not fit one working session beside a sign-off run (the tree to the global route took about 1 h 45 min, the route 3 h 7 min, the sign-off run 58 min), so this round edits the routed database of the closure route (``5_route.odb`` of ``46632aa``, kept in the build folder; no input of the route has changed since) by a scripted ECO stage. Commits ``1bdf1dc`` to ``c133b62``.

Reading the routed timing in a flat session
-------------------------------------------

Correction, from runs/closure_eco2.rst: a flat reading of the flow's database with the SPEF as flow/extract.tcl writes it resolves every name and gives the same arrivals as a reading with the hierarchy. What lost the gated branches' buffers below was the ``|`` copy. The figures read flat with the SPEF as written (the stall and broadcast lines at ``c133b62``: +113.9, +63.1 and +352.3 ps) are right; the statement below that the flow's database read flat loses those names in either form is not.

The diagnosis ran in separate OpenROAD sessions on the database that the sign-off run exported (its ``layout/final.odb``), read flat (``read_db`` without the hierarchy), with the flow's own SPEF, the Liberty of one corner and the ``func`` constraints. They first read a clock slew under 55 ps at ``u_chest/g_read[2].value[37]`` at TT, where the sign-off reads 78.1 ps, and warned 1,000 times (the message limit) that an instance was not found (STA-1648). ``write_spef`` gives ``/`` as the divider and escapes the ``/`` inside the flat names that the tree builder gives the buffers of the gated clock branches and their nets (1,905 cells, 1,905 nets, such as ``clkbuf_0_u_chest\/g_read\[2\].read_clk``). The same file with ``|`` as divider and the names unescaped, read with ``sta::set_path_divider |``, gave the sign-off's figures in that session: 78.1 ps at the same pin, hold -2.5 ps at FF on the same path. The figures of the next sections come from such sessions.

Three readings were then tried in the flow:

- ``1bdf1dc`` wrote the flow's SPEF in the ``|`` form for every session. The ECO stage, which reads the database with its hierarchy as all ORFS steps do, then lost 2,000 nets (STA-1650, net not found) and read hold as -30.8 ps; it was stopped before its reroute. In the hierarchical session, ``write_spef``'s own form resolves every name: its routed figures equal the sign-off's.
- ``b4c70ea`` kept that form for the flow and gave the flat sessions (``make clock-report``, ``make report-paths``, the hand-off views) a copy in the ``|`` form. In the sign-off run below, the clock report read the flow's own ``6_final.odb`` flat with that copy and still lost the gated branches' buffers (STA-1648): the flow's database read flat does not resolve those names in either form, where the sign-off's exported database does. It read the skew at SS as 119.6 ps and passed.
- ``c133b62`` reads the hierarchy in the clock report (``read_db -hier``) with the SPEF as written. On the same database it reads 296.1 to 419.5 ps at SS, a skew of 123.4 ps, and fails, with no name left unresolved. The copy and its readers are taken back. ``make report-paths`` still reads flat, since its cell patterns need the flat names, so its stall and broadcast figures carry the missing parasitics of the gated branches' buffers; so do the timing sessions of ``make views`` (the Liberty models' clock arcs and the wrapper comparison), which were not run again in this round.

Causes, by item
---------------

The figures in this section are from those flat sessions on the closure build's final database, with the corrected SPEF. The port registers are the registers that a constrained path joins to a port (804 on ``clk``, against the sign-off's 802); the offsets from their mean arrival are the early arrivals, and they read about 1.13 times smaller than the sign-off's (55.1 ps against 62.9 ps at SS, 40.8 against 46.1 at TT), so the margins below are taken on that scale.

- Hold at FF: the 26 paths under +5 ps all end at ``u_est_hi``'s write data and pass through the write data multiplexer (one AND2 and one AO21 a bit) and inverters of ``u_chest``, 55 cells of them in the low-threshold flavour. The memory takes its clock from ``clkbuf_leaf_206_clk_regs``.
- Port window: the two port registers outside the window are ``u_lane[1].u_lane/lead_power[17]``, the last flop of scan chain 7 (its output drives ``scan_out[7]``), and ``u_lane[3].u_lane/rotate_im[14]``. Both sit in gated branches (``u_lane[1]`` lead, power and tags, ``u_lane[3]`` rotate) whose four clock gates hang on one leaf, ``clkbuf_leaf_54_clk``. Those branches clock 166 registers, the earliest of the block (296.1 ps at SS by the latest arrival).
- Skew: the latest 150 registers (over 416 ps at SS, up to 428.0 ps) hang on five gated branches: ``u_lane[2]``'s complex, partial_im_sum and sum_c_re, and accumulator 3's slot 6 and pick in ``u_chest``.
- Clock slew at TT: four registers of ``u_chest/g_read[2]`` lie 95 um west of their leaf buffer at the end of one wire (85 ps at SS, 78.1 ps at TT); ``u_arbiter/report_state[3]`` (70.6 ps at TT) hangs on leaf 265, which also drives ``u_gram``'s two clock pins and whose own output slew is 81.6 ps at SS.

Edits
-----

flow/eco_edits.tcl lists them, each with its reason; a named cell that is missing stops the round. Swaps change only the threshold flavour (same footprint and pins), so their nets keep their wires.

- 55 cells on the hold paths from the low-threshold to the regular flavour, and the memory's clock leaf ``clkbuf_leaf_206_clk_regs`` to the low-threshold flavour, so that the memory is clocked earlier.
- A BUFx4 between ``clkbuf_leaf_54_clk`` and its four clock gates, which delays the 166 earliest registers by about 28 ps at SS.
- The 25 buffers of the five latest branches to the low-threshold flavour.
- A BUFx12 that drives the four far registers of ``u_chest/g_read[2]``, and one that drives ``u_arbiter/report_state[3]`` alone.

The timing of the edited database before its reroute, in the same flat sessions (``func``; the new nets have no wires yet, so the clock slew at TT and the arrivals behind the new buffers are estimates):

=================================  ===================  ===================  ===================
Item                               SS before, after     TT before, after     FF before, after
=================================  ===================  ===================  ===================
Worst setup slack                  +14.3, +14.3         +196.4, +196.4       +252.1, +252.1
Worst hold slack                   +16.9, +16.9         +9.1, +9.1           -2.5, +3.5
Earliest port register from mean   -55.1, -27.4         -40.8, -21.1         -33.0, -18.0
Register skew (latest arrival)     131.9, 109.0         100.6, 80.1          86.3, 72.2
Clock pins over 58 ps              --                   5, 0                 --
=================================  ===================  ===================  ===================

In the ``shift`` mode the worst hold slack at FF goes from -2.5 to +3.5 ps and setup stays met. The leaf in the low-threshold flavour instead of the second split buffer left 66.6 ps at ``report_state[3]``; it was not taken. The table holds every edit, the three clock buffers included. The round as it landed keeps only the swaps (next section): the flow then reads +3.5 ps hold at FF, the clock report a skew of 123.4 ps at SS (296.1 to 419.5 ps), and the port window and the clock slew at TT stay as they were.

Runs of the ECO stage
---------------------

Each run read the closure route's ``5_route.odb`` afresh (``make eco``, eight threads). The routed timing that the stage reads first (FLW-0940, the flow's own extraction, both corners in one session, ``flow/repair.sdc``) was +14.3 ps setup and -2.5 ps hold in every run but the first, the same figures as the sign-off's.

=========  ==================================================================  ==============================================================
Commit     Round                                                               Outcome
=========  ==================================================================  ==============================================================
1bdf1dc    all edits; the SPEF in the ``|`` form for every session             the stage's own session lost 2,000 nets (STA-1650) and read hold as -30.8 ps; stopped before the reroute
b4c70ea    all edits; the router at its default iteration limit                6 nets to reroute; 995 markers after 30% of the first iteration, 1,574 after 60%; stopped 44 min in
badff5d    all edits; the router's first iteration only                        pin access 8 min, iteration 0 41 min 16 s, 2,562 markers, peak 47.1 GB (48.3 GB for the stage); then stopped at the fill (FILL_CELLS is a route-stage variable)
465e7dd    swaps only, the clock buffers held back                             stopped at the fill, as above
a2f2760    swaps only, the fill put back with the masters that it had          written, but hold read -16.9 ps after the extraction: about 2,000 more drivers without parasitics
5bc356e    swaps only, on their own, before anything else                      all 144,305 nets kept their wires; +14.3 ps setup, +3.5 ps hold after the extraction; 7 min 38 s
=========  ==================================================================  ==============================================================

The router's first iteration with every wired net kept (``badff5d``) left 2,562 markers, written to ``5_eco_drc.rpt``: 2,277 spacing markers on M1 and M2, 1,426 of them between the root nets of the gated clock branches, which carry the tree's non-default rule, and the supply rails; 129 shorts; and 35 markers on the six edited nets, 13 of them shorts (``eco_clk_split_read2`` against three ``u_chest`` nets on M2 and M3, ``eco_clk_split_leaf265`` against three nets, leaf 265 against a register's pin). Of the 2,562 markers, 2,279 lie more than 20 um from the new cells and the leaf buffers that drive them, on wires that the route had left with no marker and that the sign-off's routing check passed, so the router's own check does not read this database as its route left it; the cause was not found. The shorts on the edited nets are real enough to stop the round: the router keeps other nets' wires fixed in its first three iterations, so it can only route around them, and its later iterations sweep the whole die at about 41 min each. The three clock buffers are therefore held back in flow/eco_edits.tcl with that reason, and the round keeps the swaps, which change no net.

The run of ``a2f2760`` made the swaps inside the global router's incremental mode with the fill taken out and put back around them, as the round with new cells does. Its database, read flat with the corrected SPEF, had 3,502 drivers without parasitics against 1,472 before, and the hold path at ``u_est_hi/u_macro/wd_in[10]`` showed 5.0 fF on the multiplexer's output net against 12.4 fF before. Which of those steps took the wires was not isolated. Since ``5bc356e`` the swaps come first, on their own, and the stage stops (FLW-965) if the count of nets with wires changes under them; the fill, the incremental global route, the placement and the reroute run only for new cells.

::

  [INFO FLW-0940] routed: worst setup slack 14.3 ps, worst hold slack -2.5 ps, 0 slew and 0 capacitance violations
  [INFO FLW-0945] swapped: worst setup slack 14.3 ps, worst hold slack 3.5 ps, 144305 nets keep their wires
  [INFO FLW-0943] after the ECO: worst setup slack 14.3 ps, worst hold slack 3.5 ps, 0 slew and 0 capacitance violations

Sign-off run
------------

``make signoff RECORD=1`` ran from the kept build folder with the flow of commit ``5deb576``: the route of ``46632aa`` kept (no input of the route changed), the ECO stage of ``5bc356e`` (7 min 38 s), the final report (9 min 41 s, FLW-0960: setup +14.3 ps, hold +3.5 ps), the GDS, then the sign-off command at 12 jobs beside the own checks. It took 52 min (the rtl check, last, at 3,071 s). Figures written to runs/signoff.csv::

    SIGNOFF OPEN sanok_csi (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_search_lanes=4 bench_subband_search_cycles=480 synth_cells=1.3436e+05 die_area_um2=46785 core_area_um2=44137 cell_area_um2=20584 wire_length_um=8.6544e+05 power_mw=77.503 period_ns=0.90422 setup_slack_ns=0.014318 hold_slack_ns=0.003518 timed_endpoints=93590 exceptions=13 excepted_endpoints=120 max_delays_ns=0.9 search_overhead_cycles=0
    sign-off command exit 0, own checks exit 0

Everything but the clocks passed, crossings included (9 of 9 items, the shift mode's reset entry of ``35f8eba`` now judged by a full run), and slack in full (36 of 36 items)::

    PASS  slack        36 of 36 items passed, 751 s
            setup/func/SS 0.014318 ns, u_cov_acc/write_proc[1]$_SDFFE_PP0P_/QN to u_cov_acc/g_word[0].value[32]$_DFF_P_/D
            hold/func/FF 0.003518 ns, u_chest/g_word_pair[2].value[16]$_DFF_P_/QN to u_est_hi/u_macro/wd_in[16]
            hold/shift/FF 0.003518 ns, the same path
    PASS  routing      6 of 6 items passed, 2178 s
    PASS  drc          3 of 3 items passed, 1710 s
    PASS  lvs          7 of 7 items passed, 658 s
    PASS  ir           2 of 2 items passed, 1912 s   (VDD 1.32%, 9.27 mV; VSS 1.48%, 10.4 mV)
    PASS  power        4 of 4 items passed, 1464 s   (77.5 mW at TT on the workload test)
    OPEN  clocks       12 of 16 items passed, 1991 s
            fail port_skew/func/SS/clk: 0.062828 ns (at most 0.045211), u_lane[1].u_lane/lead_power[17]$_DFF_P_/CLK at 0.2778, mean 0.3407; 2 of 802 port registers over
            fail slew/func/TT: 78.091 ps (at most 60), u_chest/g_read[2].value[37]$_DFF_P_/CLK; 5 of 18179 pins over
            fail port_skew/func/TT/clk: 0.04605 ns (at most 0.045211), u_lane[1].u_lane/lead_power[17]$_DFF_P_/CLK at 0.2094, mean 0.2555; 1 of 802 port registers over
            fail slew/shift/TT: 78.091 ps, the same pins

The flow's own figure equals the sign-off's: hold +3.5 ps at FF on the same path, setup +14.3 ps at SS. The swaps did what the diagnosis read: hold at FF from -2.5 to +3.5 ps, setup unchanged. The port window and the clock slew are the closure build's, since the edits that serve them are held back.

The own checks passed as the run called them, but its clock report read the flow's database flat and lost the gated branches' buffers' parasitics (section above): it read 292.2 to 411.8 ps at SS, a skew of 119.6 ps, and passed. Read with the hierarchy (``c133b62``) on the same database it reads 296.1 to 419.5 ps at SS (mean 364.9 ps), a skew of 123.4 ps against the block's 120 ps, and fails; at FF 180.4 to 262.2 ps, 81.8 ps. ``ring_clk``: 372.0 to 378.5 ps at SS, 222.1 to 228.7 ps at FF. The skew went from 131.9 to 123.4 ps with the late branches' swaps. The check's failing case (``make clock-report-fails``, a skew limit of 1 ps) still fails with the hierarchical reading, on both clocks. The report of the stall and broadcast paths still reads flat (its cell patterns need the flat names) and so carries the same missing parasitics; it read setup +11.47 ps overall where the flow and the sign-off read +14.3 ps. Run again at ``c133b62`` (flat, with the SPEF as written instead of the ``|`` copy) on the same database it reads the stall paths at +113.9 ps and the broadcast registers at +63.1 and +352.3 ps, so these figures move by several ps with the reading. A reading with the hierarchy selected 42 cells by the stall pattern where the flat reading selects 100, found no path from them, and was not kept. The run's lines::

    stall worst setup slack 113.9 ps at u_extract/entry[3]$_DFFE_PP_/D
    broadcast (from) worst setup slack 57.6 ps at u_lane[1].u_lane/weight_difference[9]$_DFF_P_/D
    broadcast (to) worst setup slack 344.4 ps at u_lane[1].u_lane/input_valid$_SDFF_PP0P_/D

SLVT share 19.6% (28,102 of 143,696 cells), utilization 58.7%, the scan chains and the shift simulation through all eight chains of the final netlist pass.

DRC windows
-----------

The drc check judges 100 of the 496 windows of a 31 by 16 grid over the die (9.87 by 9.56 um each, row 0 at the south edge). Besides the run's own draw, the check ran on the same final GDS with ``--seed 21`` (``signoff run --only drc --seed 21 -j 3``, 1,844 s, PASS) and ``--seed 22`` (``-j 4``, 1,329 s, PASS); both ran beside other work. The sign-off does not print the windows, so they were read from the extent of the V1 cuts in each window GDS. The three draws cover 226 windows together.

========  =========================================================================================
Draw      Windows (column,row)
========  =========================================================================================
run       0,5 0,10 0,12 1,2 1,3 1,5 1,6 2,0 2,2 2,3 2,7 2,9 2,14 2,15 3,2 3,10 3,13 3,14 4,1 4,2 4,5 4,7 4,9 5,3 5,5 5,6 5,9 5,13 5,14 6,0 6,2 6,3 6,5 7,5 7,6 7,8 8,7 8,11 8,14 9,0 9,3 9,4 9,7 9,15 10,3 10,9 11,12 11,14 12,12 12,15 13,9 14,10 14,11 14,12 14,13 15,10 16,10 16,13 16,14 17,12 17,14 18,9 18,10 18,11 19,11 19,13 20,10 21,0 21,3 21,10 22,5 22,6 22,10 22,13 22,15 23,7 23,8 23,9 24,7 25,3 25,5 25,6 25,10 25,11 26,1 26,3 26,5 26,6 27,0 27,7 27,10 27,11 27,12 28,6 28,7 28,13 29,7 29,12 29,15 30,12
seed 21   0,11 1,5 1,10 1,14 2,5 2,6 2,7 2,8 2,9 2,10 2,13 2,14 3,0 3,2 3,6 3,7 3,8 3,9 3,14 4,6 4,8 4,11 4,12 4,15 5,2 5,6 5,15 6,0 6,1 7,3 7,5 7,10 8,4 8,5 8,6 8,14 9,4 9,13 9,15 10,1 10,2 10,3 10,6 10,11 10,12 11,3 11,6 11,12 11,14 12,15 13,10 13,11 14,12 14,13 15,10 15,13 15,14 16,10 16,12 16,13 17,12 18,10 18,13 20,3 20,5 20,10 20,14 21,1 21,10 21,11 21,12 22,4 22,5 22,9 22,14 22,15 23,4 23,9 23,13 23,14 24,2 24,5 25,1 25,6 25,15 26,2 26,4 26,5 26,10 26,13 26,14 27,5 27,10 27,13 27,14 27,15 28,8 28,9 28,11 28,12
seed 22   0,2 0,5 0,11 0,13 1,4 1,7 1,8 1,10 2,0 2,3 2,6 2,8 2,10 2,15 3,2 3,10 3,12 3,13 3,14 3,15 4,0 4,11 5,5 5,7 5,10 5,13 5,14 6,2 6,4 6,5 6,6 6,9 6,13 7,3 7,4 7,5 7,9 7,15 8,1 8,13 9,5 9,6 9,14 9,15 10,4 10,9 10,11 11,6 11,9 11,10 11,12 12,14 13,13 13,14 14,15 15,12 16,9 16,11 16,14 17,10 18,15 19,12 19,13 19,15 20,2 20,10 20,11 21,3 21,11 22,2 22,3 22,8 22,12 22,14 23,1 23,2 23,7 23,10 24,3 24,7 24,9 24,13 24,14 25,2 25,4 25,7 26,4 26,6 26,12 27,5 27,6 27,11 27,12 28,8 28,11 28,14 28,15 29,7 29,10 29,12
========  =========================================================================================

Rebuild at the landing commit
-----------------------------

Commit ``c133b62`` changed inputs of the ECO and final stages after the sign-off run (comments of flow/extract.tcl, a SPEF helper taken out, the stages' content sum lists), so ``make gds`` redid both stages at commit ``40182d9`` from the kept build folder: ECO stage 7 min 43 s (FLW-0943: setup +14.3 ps, hold +3.5 ps), final report (FLW-0960: the same), GDS. ``6_1_fill.odb`` and ``6_final.odb`` came out bit for bit equal to those of the sign-off run (SHA-1 ``d44d257e...`` and ``6e110167...``). The GDS differs from the signed-off one in 1,134 bytes; the first 30 differing offsets all lie in the date fields of the library and structure headers, and the rest were not inspected. ``make views`` ran from the signed-off run's database (its GDS copy is the signed-off one); every read-back check passed and ``make views-check-fails`` caught every planted fault.
