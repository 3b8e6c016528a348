First placement at four lanes
=============================

The block RTL at commit ``b6a0987`` (``LANES`` = 4) was taken through synthesis, floorplan, timing-driven global placement, resizing and detailed placement with the project flow at 8 threads, into build/lanes4. Slack is at SS in the ``func`` mode with placement parasitics and ideal clocks, from ``flow/report_paths.tcl`` on ``3_place.odb``::

    worst slack max -282.51
    tns max -656808.88
    stall worst setup slack 73.8 ps at u_extract/entry[931]$_DFFE_PP_/D
    broadcast (from) worst setup slack -5.7 ps at u_lane[3].u_lane/entry_total[24]$_DFF_P_/SI
    broadcast (to) worst setup slack 83.8 ps at u_lane[0].u_lane/input_data[41]$_DFF_P_/SE

========================  ===========  ==============================================
Stage                     Time         Result
========================  ===========  ==============================================
synthesis                 10 min 43 s  133,956 cells, 22,295 um2
floorplan                 2 min        core 293.3 x 146.6 um, aspect 2.0
global placement          26 min 56 s  timing-driven, 7,689 endpoints failing
resizing                  4 min 16 s
detailed placement        5 min 27 s   24,866 um2 of cells, 57.8% of the core
========================  ===========  ==============================================

The floorplan check passed (``scripts/check_floorplan.py``): die 301.9 by 151.0 um, three 256x128 memories in R0 flush with the south edge of the core, ``u_gram`` in MY at mid-height facing east, ``u_rpt`` in R0 at the south-east corner, 16,115 of 16,115 flops swapped for scan flops.

Cause
-----

The failing endpoints were binned by start and end register (7,043 endpoints after detailed placement). Nearly all the negative slack sits in a few structures of the RTL, not in placement:

======  =========  =================================================================
Slack   Endpoints  Start and end
======  =========  =================================================================
-282.5  666        ``u_chest/state`` to the estimator's pilot sums
-263.3  3,043      ``u_chest/pilot_proc`` to the pilot sums (16-way select, 20-bit add)
-142.6  1,096      ``u_cov_acc/pending`` to the covariance sums (4-way select of 512 bits)
-102.2  140        ``u_est_hi`` read data straight into the estimator's 22-bit add
-95.5   13         ``u_former/row_re`` to a half product
-91.0   80         covariance products to their terms
-81.3   32         lane weight sums to the third partial product
-75.9   1,118      ``u_cov_acc/pending`` to every FIFO entry of the extractor (the pop shifts all entries)
======  =========  =================================================================

The select registers of the estimator and the covariance accumulator drive thousands of multiplexer inputs through buffer chains of 10 to 15 stages, then an adder. The former's and the lanes' half products are too deep for one stage once placed. The FIFO shifts every entry on a pop, so the covariance accumulator's done condition reaches 1,300 flops.

Fix
---

The RTL is restructured at these places: pipelined selects with registered slots, memory read data registered before arithmetic, three-stage products in the former and the lanes, and a FIFO with read and write pointers. The result is recorded with the next placement.

The placement coloured by unit (``place_lanes4_first_units.png``) shows a second cause. The memory wall stood at a fixed fifth of the core width, but the front end holds 55% of the cell area at four lanes. The covariance accumulator (pink) was split in two, half of it east of the wall beside ``u_gram``, and the former (blue) spread over the north band. The floorplan now places the wall where the front end's share of the cell area ends (``sanok::front_share``, message FLW-0924).

A setup repair on the legal placement (ORFS ``3_6_place_repair_timing``, ``repair_timing -repair_tns 100``, 400 s) was tried on the same database::

    0*    | -282.514 | -15690.0 | -656808.9 | 7043 | u_chest/g_accumulate\[3\].g_slot\[11\].value\[38\]$_DFF_P_/D
    final | -107.610 | -14221.9 | -207128.1 | 4865 | u_cov_acc/g_proc\[1\].g_part\[6\].value\[31\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

It recovered 175 ps at 0.1% more area, but not the structural paths, so the repair became the last step of ``make place`` and the RTL was changed as well.

Not judged here: hold (the clocks are ideal), global routing and congestion, IR drop.
