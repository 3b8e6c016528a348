Flow bring-up
=============

The flow was brought up from synthesis to detailed placement before the
block's top level existed. It ran on a development netlist with the exact port
list of ``sanok_csi``, the five memories inside wrappers named as in the
Sanok-CSI architecture (Memories), the LLR pipe with its ``stage1_`` and
``stage2_`` registers, the reset synchronizers, the ring handshake through
``csi_sync2``, clock gates on ``scan_en`` and sixteen multiply-accumulate lanes
as filler. That netlist is not part of the repository, and its slack says
nothing about the block's RTL. Memory timing rests on typical-only views, so
every figure below is an estimate.

Commands::

    make place BUILD_DIR=build/flow_dev RTL_FILES=<development netlist>
    make flow-ci BUILD_DIR=build/flow_dev RTL_FILES=<development netlist>
    make check-floorplan-fails BUILD_DIR=build/flow_dev PLACED=build/flow_dev/results/asap7/sanok_csi/base/3_place.odb

Results
-------

================================= ================ ==================================================
Stage                             Time             Result
================================= ================ ==================================================
synthesis                         3 min 32 s       71,753 cells, 14,030 um2 with 5,197 um2 of memories
floorplan (four steps)            71 s             die 241.8 x 120.9 um, core 233.1 x 116.4 um, 52.1%
global placement                  10 min 31 s      11,101 buffers added in timing-driven passes
resizing                          101 s
detailed placement                166 s            56.6% of the core, 0 cells outside their region
flow checks and floorplan check   2 min            pass in func and shift
``signoff run --early``           109 s            SIGNOFF PARTIAL, lock, placement, exceptions,
                                                   constrained and sdc passed
================================= ================ ==================================================

Slack after detailed placement, at SS with placement parasitics and ideal
clocks, before any timing repair::

    wns max -668.64
    tns max -85984.43
    worst slack min 9.25

The development netlist has unpipelined 16x16 multiply-adds (its worst endpoint
at the floorplan was ``prods[2][31]``), which the block's RTL splits into
register stages, so these figures only show that the flow times every endpoint. The fences hold 257 registers each at 14% and 16%
of their area. No global route was run, so congestion in the corridor was not
measured. After detailed placement the five pin channels hold no cell
(``runs/flow_bringup_placement.png``).

``make check-floorplan-fails`` shows the floorplan check failing on both wrong
inputs::

    FAIL u_est_hi/u_macro is in R90, only R0 or MY are allowed
    check_floorplan: 6 failures
    FAIL CORE_ASPECT_RATIO is 1.0, the outline must be 2:1
    check_floorplan: 1 failures

The block's RTL (28 files from ``design.json``) was then taken through the
floorplan with the same settings. Synthesis took 12 min 10 s.

======================================= ===========================================
Block RTL                               Result
======================================= ===========================================
cells after synthesis                   157,465 (six lanes of about 11,200 each)
area after synthesis                    25,276 um2 with 5,197 um2 of memories
flip-flops swapped for scan             18,121
utilization at the floorplan            53.4% after the scan swap (52.0% before)
LLR fences                              257 registers each
flow checks, floorplan check            pass
======================================= ===========================================

The die is 320.8 by 160.4 um and the core 312.1 by 156.1 um. The cell count is
about three times the planned 50,000 cells. The run was stopped before global
placement, because the RTL changed under it and synthesis started again.

Global placement stopped with a diverging placer
-------------------------------------------------

The first placement stopped in the timing-driven global placement::

    [INFO GPL-0015] Region area:                   603.450 um^2
    [INFO GPL-0017] Fixed instances area:         3300.358 um^2
    [INFO GPL-0019] Utilization:                    -3.127 %
          510 |   1.2145 |  3.848109e+05 |   +0.00% |  9.38e+00 |  (llr_stage1)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Each fence region was charged with the area of every hard placement blockage in
the core, which at that time covered the five memory pin channels (3,276 um2),
so the regions had no free area and their overflow never fell. The blockages
were removed. The channels stay free of cells because the rows are cut 10 um
beside every memory (``MACRO_ROWS_HALO_X``), and the floorplan check confirms
that no cell lies in them.

============================ ================ ==============
Fence ``llr_stage1``         with blockages   without
============================ ================ ==============
fixed area charged (um2)     3,300            0
utilization                  -3.1%            14.0%
overflow after 500 passes    1.21 (diverged)  converged
============================ ================ ==============

Registers outside their fence after detailed placement
------------------------------------------------------

The detailed placer legalized every register into its region and then left 48
of ``llr_stage1`` outside it after its improvement passes::

    [WARNING DPL-0008] Region placement check failed (48).
     u_llr/stage1_data\[107\]$_DFF_P_
    [ERROR DPL-0033] detailed placement checks failed.

The fences were 15 um deep, which cuts a site. They now end on whole sites
(14.958 um). On the next run no register was outside its region.

Supply pins of the placement buffers
------------------------------------

The flow checks on the first global placement found 29,028 supply pins with no
net, all on buffers and resized cells that timing-driven placement had added
(for example ``lane[8].u_lane/place20975/VDD``). ORFS connects them only in its
final report. ``flow/connect.tcl`` now runs ``global_connect`` after global
placement, resizing and detailed placement.

The same run showed that ``check_power_grid`` can't judge a globally placed
database, since no cell stands on a rail yet. Before legalization the checks now
run it with ``-floorplanning``, which judges the grid alone.

Smaller fixes
-------------

The stock timing repair at the floorplan, with no wire loads, was still at
-123 ps after 1,700 passes on 70,000 cells when it was stopped. It is skipped
(``REMOVE_ABC_BUFFERS = 1``), and timing is left to placement and the later
repair stages.

``place_macro`` snaps a memory so that its pins lie on M4 tracks, which left the
memories 42 nm above a core edge at 1.35 um. Core margins of 2.16 um (4.32 um at
the sides) put the core edge on both grids, and the memories are now flush.

Not checked
-----------

- The block's RTL was not placed, so neither its placed slack nor the stall
  and broadcast slack of the Sanok-CSI requirements (Specific asks) was
  measured.
- ``make flow-ci`` was not run as one command. Its parts were run one by one on
  the same databases: global placement, the flow checks before legalization, the
  floorplan check and ``signoff run --early`` on the detailed placement.
- No global route, so neither congestion nor the M6 use of the LLR middle leg
  was seen. No clock tree, hold repair or timing repair was run.
- The power grid was checked for connectivity only. Static IR drop and the DRC
  of the stacked via cut pitches were not run.
- The SLVT share is not limited by the flow.
- Scan chains are not stitched, and the handshake crossings have no
  ``[[crossing]]`` entries yet, because their register names come from the RTL.
