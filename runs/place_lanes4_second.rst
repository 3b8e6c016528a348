Second placement at four lanes
==============================

The block at commit ``0732cec`` (RTL) with the flow of ``1a83a0c`` (the supply connection after the repair stage) was taken through ``make place NUM_CORES=8``: synthesis, floorplan with the memory wall at the front end's share, timing-driven global placement, resizing, detailed placement and the setup repair on the legal placement (``3_6_place_repair_timing.odb``). Slack is at SS in the ``func`` mode with placement parasitics and ideal clocks, with scan flops, clock gates, 5% derates and 27 ps of setup uncertainty in, from ``make report-paths``::

    worst slack max -7.68
    tns max -15.34
    stall worst setup slack 247.5 ps at u_extract/entry[28]$_DFFE_PP_/D
    broadcast (from) worst setup slack 101.0 ps at u_lane[3].u_lane/weight_difference[5]$_DFF_P_/D
    broadcast (to) worst setup slack 146.6 ps at u_bcast/row0_meta[5]$_DFF_P_/SE

The flow checks passed in both modes (``checks pass in func mode``, ``checks pass in shift mode``), with a worst hold slack of 9.79 ps on ideal clocks, and so did the floorplan check.

Changes since the first placement
---------------------------------

The RTL was restructured at the paths that the first placement binned (runs/place_lanes4_first.rst). The estimator picks its pilot slot a cycle before the add from one-hot select copies and registers the read-back sums before the combine. The covariance accumulator registers its multiplier operands, shifts its terms in and selects the process from one-hot copies. The element FIFO has read and write pointers, so a pop moves a pointer and reloads a head register instead of shifting every entry. The former's and the lanes' products are built in three carry-save stages, wide adds are split into carry-select chunks, and each lane keeps a local copy of ``CQI_OFFSET``. The memory wall stands at the front end's share of the cell area (54.3%, FLW-0924) instead of a fixed fifth of the width.

==============================  ==================  ==================
Figure                          First placement     Second placement
==============================  ==================  ==================
cells after synthesis           133,956             134,369
failing endpoints, detailed     7,043               52
WNS after detailed placement    -282.5 ps           -301.8 ps
TNS after detailed placement    -656,809 ps         -6,907 ps
WNS after the repair stage      -107.6 ps           -7.7 ps
TNS after the repair stage      -207,128 ps         -15.3 ps
stall slack                     73.8 ps             247.5 ps
broadcast slack                 -5.7 ps             101.0 ps
cell area, utilization          24,866 um2, 57.8%   24,419 um2, 55.3%
SLVT share                      not counted         20.7% (27,426 of 132,196)
==============================  ==================  ==================

After detailed placement the only failing paths were the covariance accumulator's byte products, whose operand registers drove long wires (``u_cov_acc/g_multiplier[3].y[15]`` at 270 ps of slew). The repair stage fixed them by sizing and 43 buffers::

    0*    | -301.822 | -6776.5 | -6907.3 | 52 | u_cov_acc/g_multiplier\[3\].low_high\[11\]$_DFF_P_/D
    final |   -4.664 | -4322.8 |    -7.7 |  2 | u_cov_acc/g_multiplier\[3\].low_high\[13\]$_DFF_P_/D

The first run of the repair stage added cells without supply connections (``FAIL 80 supply pins are not connected`` from the flow checks). ``flow/connect.tcl`` now also runs after that stage, and the stage was run again with the same result and clean checks.

Global route ahead of the clock tree
------------------------------------

``make route-probe`` routed the repaired placement globally on M2 to M7 (1 min 46 s) with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1055067        392232           37.18%             0 /  0 /  0
    M3             1442050        517208           35.87%             0 /  0 /  0
    M4             1108759        249679           22.52%             0 /  0 /  0
    M5             1119215         96921            8.66%             0 /  0 /  0
    M6              848960        119480           14.07%             0 /  0 /  0
    M7              859773          3429            0.40%             0 /  0 /  0
    Total          6433824       1378949           21.43%             0 /  0 /  0

The LLR middle leg, the 1,185 nets from the first stage through its repeaters to the second, has 38% of its guide length on M6 and 37% on M4, which it uses west and east of the memory wall. M7 carries 0.4%, so jogs only. No other net was kept off M6 over the wall, and M6 stays at 14% overall.

Times at 8 threads: synthesis 4 min 57 s, floorplan 2 min 43 s, global placement 21 min 39 s, resizing 3 min 37 s, detailed placement 4 min 32 s, repair 5 min 3 s.

Not judged here: hold with a clock tree, routing, IR drop. The picture is ``place_lanes4_second_units.png``.
