Closure build: sign-off run
===========================

``make signoff RECORD=1`` ran on the closure build's routed database (runs/closure_route.rst): the RTL frozen at ``0732cec``, the flow of commit ``bcf5068`` (the route of ``46632aa`` kept, since no input of the route changed; the ECO stage with its repair held back; the final report; the GDS), and the sign-off command at 12 jobs beside the project's own checks. It started at the beginning of the working session's last two hours, after the route had ended with no violation. The sign-off configuration was that of ``bcf5068``; the shift mode's reset crossing entry (commit ``35f8eba``) came after it.

Flow stages
-----------

=======================  ==========  ===============================================================
Stage                    Time        Result
=======================  ==========  ===============================================================
ECO stage (repair held)  4 min 49 s  routed: setup +14.3 ps, hold -2.5 ps, 0 slew and 0 load misses
final report             9 min 59 s  FLW-0960: setup +14.3 ps, hold -2.5 ps (SPEF read per corner)
GDS                      22 s        ``6_final.gds``
=======================  ==========  ===============================================================

The flow's own timing, from its own extraction with the sign-off's cut resistances, equals the sign-off's to the 0.1 ps: both read the worst hold slack as -2.5 ps, on the same path.

Verdict
-------

Not signed off. The sign-off command's verdict and figures (written to runs/signoff.csv)::

    SIGNOFF FAIL sanok_csi (not signed off): 21 passed; failed: crossings, routing, drc, lvs, electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_search_lanes=4 bench_subband_search_cycles=480 synth_cells=1.3436e+05 die_area_um2=46785 core_area_um2=44137 cell_area_um2=20584 wire_length_um=8.6544e+05 power_mw=77.482 period_ns=0.90422 setup_slack_ns=0.014318 hold_slack_ns=-0.002499 timed_endpoints=93590 exceptions=13 excepted_endpoints=120 max_delays_ns=0.9 search_overhead_cycles=0
    sign-off command exit 1, own checks exit 2

The run took 58 min (the rtl check, last, at 3,108 s). Of the sign-off command's checks, routing, drc, lvs and electrical failed only because their pending rows were still in place ("nothing fails under the pending row: remove the row"); the rows are removed. Crossings failed on the shift mode, slack and clocks are open on their rows. The own checks passed except the clock report.

::

    FAIL  crossings    7 of 8 items passed, 295 s
            fail unlisted/shift: 3 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to u_ring_rst_sync.stage1_q (scan_ring_clk), ring_rst_n (asynchronous) to u_ring_rst_to_clk.stage1_q (scan_clk), rst_n (asynchronous) to u_rst_sync.stage1_q (scan_clk).
    FAIL  lvs          7 of 8 items passed, 587 s
            fail pending/*: nothing fails under the pending row sanok_csi:lvs: remove the row
    FAIL  electrical   13 of 14 items passed, 684 s
            fail pending/*: nothing fails under the pending row sanok_csi:electrical: remove the row
    OPEN  slack        34 of 36 items passed, 698 s
            fail hold/func/FF: -0.002499 ns (at least 0), u_chest/g_word_pair[2].value[16]$_DFF_P_/QN to u_est_hi/u_macro/wd_in[16]; 5 of 37177 endpoints miss, by 0.007691 ns in all
            fail hold/shift/FF: -0.002499 ns (at least 0), u_chest/g_word_pair[2].value[16]$_DFF_P_/QN to u_est_hi/u_macro/wd_in[16]; 5 of 55707 endpoints miss, by 0.007691 ns in all
    FAIL  drc          3 of 4 items passed, 1526 s
            fail pending/*: nothing fails under the pending row sanok_csi:drc: remove the row
            note: the deck ran on 100 of the die's 496 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1794 s
    OPEN  clocks       12 of 16 items passed, 1804 s
            fail port_skew/func/SS/clk: 0.06293 ns (at most 0.045211), u_lane[1].u_lane/lead_power[17]$_DFF_P_/CLK at 0.2778, mean 0.3408; 2 of 802 port registers over
            fail slew/func/TT: 78.091 ps (at most 60), u_chest/g_read[2].value[37]$_DFF_P_/CLK; 5 of 18179 pins over
            fail port_skew/func/TT/clk: 0.046108 ns (at most 0.045211), u_lane[1].u_lane/lead_power[17]$_DFF_P_/CLK at 0.2094, mean 0.2555; 1 of 802 port registers over
            fail slew/shift/TT: 78.091 ps (at most 60), u_chest/g_read[2].value[37]$_DFF_P_/CLK; 5 of 18179 pins over
    FAIL  routing      6 of 7 items passed, 2237 s
            fail pending/*: nothing fails under the pending row sanok_csi:routing: remove the row
    FAIL  clock-report  build/signoff/own_clock-report.log
    SS clk: 17947 sinks, insertion 296.1 to 428.0 ps (mean 365.1, limit 450), skew 131.9 ps (limit 120) FAIL

Passed as well: lock, size, placement, structure, design, grid, bench, coverage, equiv, parasitics, corners, macros, power (77.5 mW), gatesim, mutants, exceptions, constrained, sdc, rtl (compared with scan_en at 0; 93 of 55,474 compare points rest on 20,000 random cycles), goals (die area 46,785 um2 against at most 46,800), and the own checks scan-chains, scan-shift (the shift simulation through all eight chains of the final netlist), fourstate, vt-share, check-floorplan and report-paths.

By class, against the first full pass
-------------------------------------

=====================  =============================================  ===============================================
Class                  First full pass (``66dfb69``)                  Closure build (``bcf5068``)
=====================  =============================================  ===============================================
Detailed route         stopped after 2 iterations, 4,834 violations   converged, 0 violations; routing check passes
DRC (100 windows)      16 of 18 rule sets fail                        passes (rows judged by the deck)
LVS                    139 to 154 shorts                              passes (metal and vias traced to the pins)
Electrical             77 slew misses at SS, 9 unbuffered scan ports  passes
Setup, SS              -4.5 ps on 2 endpoints                         met at every corner (flow: +14.3 ps)
Hold, shift            -204.4 ps at SS, -139.9 at FF, 30 endpoints    met
Hold, FF               +0.69 ps                                       -2.5 ps on 5 endpoints, ``u_est_hi`` write data
Clock slew, TT         225.1 ps at a lockup latch, 9 pins             78.1 ps at a ``u_chest`` flop, 5 pins
Port window, SS        4 of 17,941 over by 0.1 ps                     2 of 802 over, worst 62.9 ps early
Crossings              passed                                         shift mode's reset entry missing (fixed after)
=====================  =============================================  ===============================================

Causes and next steps
---------------------

- Crossings: the shift constraints name the tester clocks ``scan_clk`` and ``scan_ring_clk``, and the configuration had the resets' crossing entry for ``func`` only. Commit ``35f8eba`` adds the entry for ``shift``; ``signoff run --only crossings`` on the same database then passed 9 of 9 items. Not yet judged by a full run.
- Hold at FF: the repair that the ECO stage would make (5 hold buffers, repaired to 0.0 ps before the reroute) is held back, because its reroute worked over the whole die (runs/closure_route.rst, section ECO stage). The miss is at a memory's write data, whose typical-only view carries the doubled derate.
- Clocks: the tree builder balances the gated and free branches of the lanes coarsely. The earliest ``clk`` sinks are ``u_lane[1]``'s lead registers (296.1 ps at SS), among them the two port registers outside the window, and the latest ``u_lane[2]``'s products (426.4 to 428.0 ps, 150 sinks over 416 ps). The 78.1 ps clock slew at TT lies on a ``u_chest`` leaf. Both need the tree rebuilt, with the slot and lane gates balanced against the free branches, and so a new route.
