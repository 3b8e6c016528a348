Layout of the mended RTL on the fixed outline
=============================================

What was run
------------

The first layout of the mended RTL failed the sign-off on its die area alone (runs/mended_layout.rst). The floorplan now sets the die to 305.892 by 152.946 um and the core to 4.32, 2.16 to 301.572, 150.786 um (``DIE_AREA``, ``CORE_AREA``), the outline of every layout before the mends. ``make grt`` was started at ``b1c439f`` at 03:59 UTC on the kept build folder, 12 threads, with a clone's ``make ci-flow`` (3 threads, ``nice`` 10) beside it for its first 33 minutes. The changed configuration redid every stage from synthesis.

The floorplan check passed on the new floorplan::

  starting utilization: 52.01% (22976 um2 synthesized, core set to 297.252 x 148.626 um)
  die: 305.892 x 152.946 um, aspect 2.0000
  core: 297.216 x 148.500 um, aspect 2.0015
  check_floorplan: pass

The memories stand 0.162 um (three sites) further west than in the failed layout. ``make check-floorplan-fails`` caught the rotated memory, the square outline and the 24,000 um2 synthesis on this floorplan, and the clone's ``make ci-flow`` passed.

Stages
------

==========================  =============  ===========================================================
Stage                       Wall time      Result
==========================  =============  ===========================================================
synthesis                   353 s          134,912 cells, 22,976 um2 with the memories (as before)
floorplan                   223 s          as above
placement                   2,253 s        global 1,405 s, resize 291 s, detailed 305 s, repair 230 s
clock tree                  1,684 s        3,669 hold buffers; scan chains of 2,274 and 2,275 flops
global route                4,449 s        no overflow; 1,012 hold buffers, 1,306 s of it in hold repair
==========================  =============  ===========================================================

At the global route (``5_1_grt.log``) the tree was balanced on the route's estimate::

  [INFO FLW-0903] clock balance, before: 17964 clk sinks at 348.9 to 498.9 ps (mean 432.3), spread 150.0 ps
  [INFO FLW-0903] clock balance, round 7: 17964 clk sinks at 394.4 to 447.2 ps (mean 418.5), spread 52.8 ps
  [INFO FLW-0906] clock balance: 44 flavour swaps, 9 delay buffers kept, 19 cells moved above their buffer, 0 buffers so left without loads taken out

Setup repair then began at -164.3 ps (``u_chest/g_word_pair[3].value[2]``, 39 endpoints) and ended at +0.7 ps (``u_cov_acc/g_proc[2].g_part[1].value[63]``) with 36 cells resized and 8 buffers. Hold repair found 433 endpoints, the worst -83.7 ps, and ended at +10.0 ps, the margin, with 1,012 buffers. Setup was not read again after the hold buffers. Global route usage was 50.3% on M2 and 48.3% on M3, with no overflow on any layer.

Against the first layout of the mended RTL (runs/function_fixes.rst) this tree came out later and wider before the balance (mean 432.3 against 398.0 ps, spread 150.0 against 90.7 ps), its balance made more edits (44 swaps and 19 moves against 14 swaps), and its global route needed 1,012 hold buffers against 51. The clock tree stage put in 621 fewer hold buffers (3,669 against 4,290), so the total rose by 391. Which branches came out late, and why this placement gave them, was not read. ``make hold-buffers`` on the global route database counts 4,681 hold buffers, under the 5,400 that release 1.1 allows::

  hold buffers 4681
  feeding: scan_input 294, data_input 656, logic_input 3435, memory_input 315, output_port 0
  behind: input_port 930, register 1779, memory 0, logic 1972, none 0

On the fit of flow/clock_balance.tcl (routed = 0.751 x global route + 55.2 ps), the balanced tree should route at about 351 to 391 ps at SS, inside the 400 ps of ``make clock-report``; the first layout routed 7 ps later at its late end than that fit gave (384.3 against 377.0 ps), which here would be 398 ps.

Not done
--------

The detailed route (3 h 29 min on the first layout), the ECO round (2 h 10 min), the final report and the sign-off (about 1 h 25 min) did not fit in the working time left, and were not started. ``5_1_grt.odb`` and its content sums are kept in the build folder, so ``make signoff RECORD=1`` with no committed input changed goes on from the detailed route.
