Runs
====

Slack is at SS in the ``func`` mode with placement parasitics, on ideal clocks up to placement and on the built tree after it. Hold is the worst hold slack at FF after the tree (on ideal clocks at SS before it). Overflow is that of a global route of the same database (``make route-probe`` ahead of the tree). DRC is the detailed router's count of violations. For signoff_first, slack and hold are the sign-off's, from its own extraction of the routed layout (hold in the shift mode, at SS). At the global route, slack is the estimate of the global route's own repair.

=========================  ==========  ======================  ===========  =============  ========  ========  ========  ===========
Run                        Commit      Stage reached           WNS (ps)     TNS (ps)       Hold      Overflow  DRC       Cell area
=========================  ==========  ======================  ===========  =============  ========  ========  ========  ===========
flow_bringup               574dc73     detailed placement      -668.6       -85,984        9.25      not run   --        development netlist, not the block
cell_count                 b6a0987     synthesis               --           --             --        --        --        22,295 um2 (four lanes), 25,276 (six)
place_lanes4_first         b6a0987     detailed placement      -282.5       -656,809       not run   not run   --        24,866 um2
place_lanes4_first         b6a0987     repair after placement  -107.6       -207,128       not run   0         --        about 24,890 um2
place_lanes4_second        0732cec     repair after placement  -7.7         -15.3          9.79      0         --        24,419 um2
cts_first                  6940447     clock tree (failed)     -13.5        --             -20.6     not run   --        legalization failed after 15,198 hold buffers
cts_first                  53c5bc4     clock tree              -25.7        -184.9         10.0      not run   --        142,931 cells
route_first                194d46f     global route            -34.8        -303.7         10.0      0         --        20,279 um2, 142,603 cells
route_first                194d46f     detailed route, pass 1  --           --             --        --        47,995    stopped before pass 2
route_first                edfcb33     global route, second    -25.7        -1,777.8       10.0      0         --        20,413 um2, 142,774 cells
signoff_first              66dfb69     GDS and sign-off run    -4.5         -6.7           -204.4    0         4,834     20,293 um2, 142,774 cells; SIGNOFF FAIL
place_routability          9fb2576     global route            +1.8         --             --        0         --        trial of the placement fix, other scripts in mid-change
closure_route              46632aa     global route            +0.3         0              10.0      0         --        20,703 um2, 143,696 cells
closure_route              46632aa     detailed route, pass 2  --           --             --        --        3,977     stopped in the third iteration
closure_route              46632aa     detailed route          --           --             --        --        0         converged in 3 h 7 min, seven iterations
signoff_closure            bcf5068     GDS and sign-off run    +14.3        0              -2.5      --        0         20,703 um2, 143,696 cells; not signed off (hold, clocks, crossings)
closure_eco                badff5d     ECO, router pass 0      --           --             --        --        2,562     three clock buffers: 13 shorts on their nets, held back
closure_eco                5bc356e     ECO swaps, sign-off     +14.3        0              +3.5      --        0         81 swapped; SIGNOFF OPEN, clocks
closure_eco2               f8a61c1     ECO, clock buffers      +14.3        0              +1.5      --        0         router 0 markers; skew 120.1 ps, sign-off stopped
closure_eco2               f377a00     ECO, GDS and sign-off   +14.3        0              +1.5      --        0         SIGNOFF FAIL on the stale pending row only
closure_eco2               3c69835     sign-off, release 1.0   +14.3        0              +1.5      --        0         143,699 cells; SIGNOFF PASS
rebuild_clean              a1feabc     global route            +0.3         0              10.0      0         --        clean rebuild on a new machine, same figures
rebuild_clean              a1feabc     detailed route, pass 1  --           --             --        --        35,157    same count; stopped (router at half speed)
route_memory               a1feabc     detailed route, pass 1  --           --             --        --        35,157    jemalloc: same markers, peak 37.8 GB against 39.9 GB
tree_plan                  63eb87c     clock tree              +0.3         --             10.0      --        --        tree F: 4,527 hold buffers, skew 87.5 ps (estimate)
tree_plan                  b4523d2     clock tree              +2.1         --             10.0      --        --        tree F with trim: 3,638 hold buffers, skew 50.0 ps (estimate)
tree_plan                  b4523d2     global route            +0.1         --             10.0      0         --        tree F of 63eb87c: 1,132 more hold buffers, 5,659 in all
tree_plan                  b4523d2     global route            +1.4         --             10.0      0         --        tree F with trim: 597 more hold buffers, 4,235 in all
tree_plan                  2f89422     clock tree              +2.1         --             10.0      --        --        leaf split: worst clock slew at TT 39.2 ps, 3,642 hold buffers
tree_plan                  4ef8ad8     clock tree              +2.1         --             10.0      --        --        trunk in SLVT: clk 337.1 to 387.1 ps at SS, skew 50.0 ps; 3,726 hold buffers
tree_plan                  4ef8ad8     global route            +0.0         --             10.0      0         --        666 more hold buffers, 4,392 in all; rule on 1,049 nets
tree_plan                  1825899     clock tree              +11.6        --             10.0      --        --        setup margin 10 ps: 3,725 hold buffers, SLVT 20.2%
route_tree                 b4523d2     detailed route          --           --             --        --        0         trimmed tree: 8 iterations, 3 h 44 min at 12 threads, peak 39,314 MB
route_tree                 4de15d1     ECO round               +8.4         --             4.1       --        --        12 hold buffers; route stopped (DRT-1231), retry not finished
route_markers              b4523d2     detailed route, pass 1  --           --             --        --        34,571    tree F: 50 min 30 s at 12 threads, peak 38.7 GB
route_markers              b4523d2     detailed route, pass 2  --           --             --        --        3,582     a quarter in the north-west corner; stopped in pass 3
release_trial              b596f12     global route            -20.6        --             10.0      0         --        margin after the tree only: setup repair stalls in u_chest word pairs; 4,704 hold buffers
release_trial              b596f12     detailed route, pass 2  --           --             --        --        3,699     34,039 after pass 1 (43 min); peak 39,452 MB
release_trial              b596f12     detailed route          +9.1         --             6.3       --        0         7 passes, 2 h 54 min at 12 threads, peak 40.4 GB resident; ECO: 2 hold buffers
release_run                7554f2c     global route            -4.4         --             10.0      0         --        from an empty folder on a faster machine: 1 h 9 min to here, 4,704 hold buffers
release_run                7554f2c     sign-off                +9.1         --             -9.6      --        0         4 h 3 min from empty; SIGNOFF FAIL (shift hold at FF); clk skew 117.4 ps routed
release_run                5728b87     sign-off                +9.2         --             6.3       --        0         ECO: 15 hold buffers, 30 nets; SIGNOFF PASS; own clock-report fails (117.4 ps)
clock_balance              aff70ea     global route            -10.9        --             10.0      0         --        balance 137.6 to 57.0 ps (estimate), then 77.5 ps after repairs; 947 hold buffers
clock_balance              aff70ea     detailed route          +2.4         --             -1.0      --        0         clk registers 303.1 to 365.5 ps routed, skew 62.4 ps; 1 h 51 min, 40.4 GB resident
clock_balance              aff70ea     ECO round               --           --             --        --        17,888    14 hold buffers, 36 nets; reroute at 80% of its first pass, stopped (release run: 27)
eco_route                  (trial)     ECO round, scratch      +7.0         --             -1.0      --        24        route in its own process: attempt 1 DRT-1231, attempt 2 kept the wires (24 at 30%), stopped
eco_route                  234700f     global route            -10.9        --             10.0      0         --        clean run from an empty folder: grt database byte for byte that of aff70ea
eco_route                  234700f     detailed route          +2.4         --             -1.0      --        0         1 h 43 min 36 s at 12 threads, 40,435,160 KB peak resident
eco_route                  676c432     ECO round               +15.4        --             +1.9      --        0         10 setup swaps, 14 hold buffers; attempt 3 routed, process failed on its last line
release_run_11             40eef4f     detailed route          +2.4         --             -1.0      --        0         empty folder to route 3 h 21 min; route 1 h 47 min at 12 threads, peak 39,490 MB
release_run_11             fd11e87     ECO round               +15.4        --             --        --        --        fast-corner balance 63.7 to 62.6 ps; signal 11 after the setup swaps (jemalloc, 12 threads)
release_run_11             af29274     ECO round               +15.4        --             +3.5      --        0         16 hold buffers, 188 nets; 25,422 power swaps; attempt 3 routed (DRT-1231 twice), 2 h 9 min
function_fixes             dd94be9     bench                   --           --             --        --        --        ten steps on the RTL of 0732cec, each alone: 10 of 10 fail there, all pass at the head
function_fixes             451a0dd     global route            +0.1         --             10.0      0         --        mended RTL from an empty folder: 1 h 55 min to here; 4,290 + 51 hold buffers; clk 372.7 to 428.5 ps (estimate)
mended_layout              451a0dd     detailed route          +0.6         --             -0.1      --        0         from the kept global route; 3 h 29 min at 12 threads, peak 39,580 MB; clk 324.2 to 384.3 ps routed
mended_layout              451a0dd     ECO round               +15.8        --             +10.0     --        0         6 setup swaps, 47 hold buffers, 94 nets; one route attempt, no DRT-1231; 2 h 10 min
mended_layout              5b37396     sign-off                +15.8        --             +10.0     --        0         SIGNOFF FAIL on the die alone (46,880 um2, at most 46,800); every own check passes; clk skew 56.5 ps at SS
fixed_outline              b1c439f     global route            +0.7         --             10.0      0         --        fixed outline from synthesis: 2 h 30 min to here; 3,669 + 1,012 hold buffers; clk 394.4 to 447.2 ps at the balance, 392.0 to 522.7 ps on the route written
fixed_outline              b3d5459     detailed route          +16.6        --             -2.9      --        0         3 h 29 min, peak 39,650 MB; clk 332.0 to 443.0 ps routed (111.0 ps), so the ECO round was stopped
fixed_outline              c81a31f     global route            +0.7         --             10.0      0         --        balanced route kept: stage 36 min; 3,669 + 263 hold buffers; clk 394.4 to 443.8 ps (estimate, route written)
fixed_outline              6d185ed     global route            +1.8         --             10.0      0         --        balance on the clock rule's capacitance: 3,669 + 857 hold buffers; clk 330.2 to 374.9 ps (estimate), 339.5 to 387.8 ps foretold routed
fixed_outline              fcc5b71     detailed route          +25.3        --             +7.0      --        0         from the kept global route of 6d185ed: 2 h 39 min at 12 threads, peak 39,553 MB; clk 339.1 to 390.9 ps routed
fixed_outline              7c7aff2     ECO round (stopped)     +25.3        --             +10.0     --        --        24 hold endpoints repaired; GRT-0116 once, then DRT-1231 on attempt 1; attempt 2 lost with the machine
mended_release             88dc8c5     detailed route          +25.3        --             +7.0      --        0         from an empty folder: 2 h 48 min to here at 12 threads, peak 39,606 MB; figures as at fcc5b71
mended_release             88dc8c5     ECO round               +16.3        --             +10.0     --        0         24 hold endpoints, 44 nets; DRT-1231 once, attempt 2 routed (38, 0 markers); 1 h 34 min
mended_release             f7184ac     sign-off                +16.3        --             +10.0     --        0         SIGNOFF FAIL on clock slew at TT alone (75.7 ps, 7 pins of one leaf); every own check passes; 5 h 25 min from empty
slew_split_release         88dc8c5     detailed route          +25.3        --             +7.0      --        0         from an empty folder at ce05cce: 2 h 53 min at 12 threads, peak 39,626 MB; figures as at 88dc8c5 before
slew_split_release         67b64e9     ECO round               +16.3        --             +10.0     --        0         clock slew probe at TT: 1 leaf split (7 pins, 75.7 ps); 24 hold endpoints, 48 nets; DRT-1231 once, attempt 2 routed (58, 0 markers); 1 h 37 min
slew_split_release         c750b81     sign-off                +16.3        --             +10.0     --        0         SIGNOFF PASS (28 checks), every own check passes; clock slew at TT 57.2 ps; 5 h 47 min from empty
=========================  ==========  ======================  ===========  =============  ========  ========  ========  ===========

Records: flow_bringup.rst, cell_count.rst, place_lanes4_first.rst, place_lanes4_second.rst, cts_first.rst, route_first.rst, signoff_first.rst, timer_agreement.rst, grid_stacks.rst, place_routability.rst, scan_clocks.rst, closure_route.rst, signoff_closure.rst, closure_eco.rst, closure_eco2.rst, rebuild_clean.rst, route_memory.rst, tree_plan.rst, route_markers.rst, route_tree.rst, bench_time.rst, mutants.rst, release_trial.rst, release_run.rst, clock_balance.rst, eco_route.rst, release_run_11.rst, function_fixes.rst, mended_layout.rst, fixed_outline.rst, mended_release.rst, slew_split_release.rst.
