Sanok-CSI integration
=====================

``sanok_csi`` is the CSI process manager and estimator of the LTE-Advanced handset modem, handed to the modem top as one flat ASAP7 macro with its five SRAM macros inside. It runs ``clk`` at 1105.92 MHz and ``ring_clk`` at 122.88 MHz and meets the modem at the resource-element input, the LLR bus, the report stream, the configuration ring and the scan port, which the Sanok-CSI interface manual specifies. The top works from the views that ``make views`` writes from the routed database (Implementation flow, section Hand-off views).

The block is signed off: the release run of release 1.1 (RTL of ``451a0dd``, recorded at ``e67d306``, runs/slew_split_release.rst) gave ``SIGNOFF PASS``, with the block's own checks passing. Release 1.0 (commit ``3c69835``, runs/closure_eco2.rst) was signed off before it, and section Release 1.1 against release 1.0 gives what changed for the top. The measured figures of this manual stand in one table, in section Figures, each with the run that made it.

Views
-----

The top places and routes against the LEF abstract, times against the Liberty models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), one library for each mode (``sanok_csi_func_ss.lib``, ``sanok_csi_func_ff.lib``, ``sanok_csi_shift_ss.lib``, ``sanok_csi_shift_ff.lib``, each written in a session of its own), and merges the GDS. The logical netlist with the SPEF serves flat timing of the block inside the top. The physical netlist keeps every cell with its supply connections and serves LVS at the top. The pin definition and the pin table give the pin shapes and centres, and the scan definition gives the chains. One SPEF serves both models, because the ASAP7 extraction rules hold a single process corner. No TT model is written.

The views were written by ``make views`` from the signed-off final database of release 1.1 (runs/slew_split_release.rst, flow ``67b64e9``). Every read-back check passed on them, and ``make views-check-fails`` caught every planted fault.

Outline, pins and blockages
---------------------------

The abstract is a ``CLASS BLOCK`` macro of 305.892 by 152.946 um with its origin at the lower left corner, the die derived in the Sanok-CSI plan, section Floorplan. Signal pins lie at the die edge, on M4 at the west and east edges and on M5 at the north and south edges. Each is a shape of 24 by 96 nm on a routing track, and the pins of a group are spread evenly in name order. The block is placed in R0, MX, MY or R180, because a turn by 90 degrees would put the pins across the preferred direction of their layers.

.. list-table::
   :header-rows: 1
   :widths: 8 8 50 34

   * - Edge
     - Layer
     - Ports
     - Pin centres along the edge (um)
   * - west
     - M4
     - ``elem_tdata``, ``elem_tlast``, ``elem_tready``, ``elem_tuser``, ``elem_tvalid``
     - y = 6.156 to 53.388
   * - west
     - M4
     - ``llr_in_data``, ``llr_in_valid``
     - y = 57.420 to 95.388
   * - east
     - M4
     - ``llr_out_data``, ``llr_out_valid``
     - y = 57.420 to 95.388, each bit level with its ``llr_in`` bit
   * - south
     - M5
     - ``rpt_tdata``, ``rpt_tlast``, ``rpt_tready``, ``rpt_tvalid``
     - x = 248.796 to 272.796
   * - north
     - M5
     - ``scan_en``, ``scan_in``, ``scan_out``
     - x = 19.164 to 39.996
   * - north
     - M5
     - ``clk``, ``rst_n``
     - x = 151.932 and 153.948
   * - north
     - M5
     - ``ring_clk``, ``ring_in_data``, ``ring_in_valid``, ``ring_out_data``, ``ring_out_valid``, ``ring_rst_n``
     - x = 169.932 to 199.932

The 782 signal pins are listed one to a row in ``sanok_csi_pins.csv`` (name, direction, layer, edge and centre), and ``sanok_csi_pins.def`` holds their shapes. The centres above are read from the pin table of the first full pass. The pin script of the flow places them from the outline and has not changed since that run.

The supply pins are the M9 straps of the power grid. Each strap is 1.6 um wide and runs north to south over most of the die height, and the straps of the two nets alternate in pairs.

=====  =====  ======  =================  ===============  ================
Pin    Layer  Straps  First strap, x     Pitch per net    Extent, y
=====  =====  ======  =================  ===============  ================
VSS    M9     14      7.52 to 9.12 um    21.6 um          2.151 to 150.669 um
VDD    M9     14      10.72 to 12.32 um  21.6 um          2.151 to 150.669 um
=====  =====  ======  =================  ===============  ================

M1 to M7 and the threshold-voltage implant layers are closed over the whole outline, and no signal of the top crosses the block below M8. On M8 and M9 the abstract obstructs only the supply straps, and the top may route over the block between them, east to west on M8 and north to south on M9. The first full pass had seven M8 straps of 1.6 um for each net. The grid of the signed-off database has M8 straps of 0.6 um at a 7.2 um pitch, three of each net where there was one (Implementation flow, section Power grid), and its abstract obstructs M8 accordingly: routing over the block is planned on the LEF of the signed-off release; the grid is the same in releases 1.0 and 1.1.

Supplies and static IR drop
---------------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Inside it, the M8 and M9 mesh feeds M5 straps through stacked vias, and the M5 straps feed the M1 and M2 followpins and the M4 supply bars of the memories (Implementation flow, section Power grid).

The static drop is limited to 3% of the supply per rail, which is 21 mV, counted from the top's supply to a cell. The drop of the top grid up to the M9 straps and the drop inside the block add, and the limit is shared between the two levels. The sign-off measures the block's part with each M9 strap held at the supply over its whole length, at the power of the workload test at TT with the memories included. The top's share is the limit less the block's figure, and the figures table gives both for each rail. At the first full pass little of the VDD limit is left for the top. The top grid should therefore join each strap along its length, as in the analysis of the block, rather than at a few points.

Only the static drop has been analysed; the figures of the signed-off database are those of the grid with the narrower M8 straps.

Clocks
------

In mission mode ``clk`` and ``ring_clk`` are asynchronous, and the crossings between them are bounded inside the block. Each clock pin drives the root buffer of a tree of ``BUFx12`` buffers on M5 to M7. The ``clk`` tree reaches the registers, the clock gates of the stalled units and the six memory clock pins, which hang on the leaf nets of nearby registers. The targets of the block are an insertion delay of at most 450 ps and a skew of at most 120 ps at SS (Sanok-CSI plan, section Clock tree); release 1.1 holds them to 400 ps and 60 ps at SS and at FF (``make clock-report``).

The port budgets count from the mean clock arrival at the registers of the block. That mean is the insertion delay against which the top balances each clock pin. The budgets hold as given when a top register at the interface is clocked at the arrival of the clock at the block pin plus the mean arrival inside. An offset moves time from one side of the interface to the other. A top register clocked earlier than that must delay its data into the block by the difference to keep the hold of the block, and one clocked later needs the difference as extra delay on paths from the block. The sign-off holds each port register within 5% of the period of the mean arrival, which is 45.2 ps for ``clk`` and 406.9 ps for ``ring_clk``.

The figures table gives the insertion delay, skew and mean arrival of each clock at SS, TT and FF as far as they have been measured. The Liberty models carry the tree as minimum and maximum clock tree path arcs on each clock pin. ``make views-wrapper`` times the ``func`` model of each corner in a wrapper netlist at the port budgets and the extracted block flat, port by port (``sanok_csi_wrapper_vs_flat_ss.csv`` and ``_ff.csv`` among the views). The models leave the on-chip derates out of every arc: a hold arc of the first full pass's model equals the underated clock and data delays. At the top, the derates then apply to the model's clock-to-output arcs but not to its setup and hold arcs. On the views of the signed-off database, with the block's derates kept on the model, the wrapper reads hold at the inputs up to 26.2 ps better than flat timing at SS and up to 16.4 ps better at FF, and setup at the outputs up to 72.2 ps worse at SS and 43.0 ps worse at FF (figures table). The top should therefore keep 27 ps of hold margin at SS and 17 ps at FF on paths into the block when it times with the models, or time the block flat with the netlist and the SPEF.

The ``ring_clk`` tree is only a few levels deep. In the first full pass the ring node was therefore clocked well ahead of the register bank, which matters only in test, where one tester clock drives both. Since commit ``2afb093`` the flow adds ``BUFx12`` delay buffers at the ``ring_clk`` root until the ring node's mean arrival reaches that of the register bank on ``clk`` (runs/scan_clocks.rst). In the signed-off database the ``ring_clk`` insertion delay is 373.0 to 379.0 ps at SS, close to the mean ``clk`` arrival of 365.7 ps, and the top balances the neighbouring ring nodes against that figure (section Figures).

In test both clock pins carry the tester clock, and capture cycles launch in the ring node and capture in the register bank, and the reverse. The block balances the two trees on the assumption that the tester clock reaches both pins together. The top must therefore deliver it to ``clk`` and ``ring_clk`` with matched delay. The skew that the top may leave between the two pins is bounded by the hold slack of those paths in both directions, which was small in the placement trials.

Port budgets
------------

The block was closed against the budgets below in the ``func`` mode, at SS with 5% on-chip variation on cells and wires (10% on the memories), 27 ps of setup uncertainty and 8 ps of hold uncertainty. Each input is driven by a ``BUFx4_ASAP7_75t_L`` and each output drives 10 fF. The maximum delay is the share of the period that the top may take between its register and the pin, counted from the mean clock arrival inside the block, and the minimum is 0 at that arrival. The time left inside the block is derived in the Sanok-CSI plan, section Clocks and timing.

.. list-table::
   :header-rows: 1
   :widths: 14 44 12 15 15

   * - Interface
     - Ports
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - Element input
     - ``elem_tdata``, ``elem_tvalid``, ``elem_tlast``, ``elem_tuser`` in, ``elem_tready`` out
     - ``clk``
     - 410, 0
     - 410, 0
   * - LLR
     - ``llr_in_data``, ``llr_in_valid`` in, ``llr_out_data``, ``llr_out_valid`` out
     - ``clk``
     - 450, 0
     - 450, 0
   * - Report
     - ``rpt_tready`` in, ``rpt_tdata``, ``rpt_tvalid``, ``rpt_tlast`` out
     - ``clk``
     - 360, 0
     - 360, 0
   * - Ring
     - ``ring_in_data``, ``ring_in_valid`` in, ``ring_out_data``, ``ring_out_valid`` out
     - ``ring_clk``
     - 3,260, 0
     - 3,260, 0
   * - Scan
     - ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - 180.8, 0
     - 180.8, 0

In ``func`` the scan ports have a fifth of the period, and ``scan_en`` is held at 0 by case analysis. In the ``shift`` mode both clocks are tester clocks of 10 ns (``scan_clk`` on ``clk`` and ``scan_ring_clk`` on ``ring_clk``), and each functional and scan port, ``scan_en`` included, has 2,000 ps in and out with a minimum of 0, again a fifth of the period. Shift, capture and the transition of ``scan_en`` are all timed from that budget.

The resets carry no budget for the top. Each reset pin is bounded to 900 ps from the pin to its synchronizer without clock latency and has no hold check, and the paths between ``clk`` and ``ring_clk`` are bounded in the same way.

The constraint files among the views are those of the block. They take the mean arrival from the SDC library of the sign-off command, which they source. A timer at the top that lacks the library uses the Liberty models and the table above instead.

LLR bus
-------

The LLR bus passes from the demapper at the west edge to the decoder at the east edge through two register stages of 257 flops, the 256 data bits and the valid. ``llr_out_data`` and ``llr_out_valid`` equal ``llr_in_data`` and ``llr_in_valid`` delayed by exactly two ``clk`` cycles in every cycle, with no reset and no stall (Sanok-CSI interface manual, section LLR bus). The top counts these two cycles in the latency from demapper to decoder. Because the stages have no reset, ``llr_out_valid`` is unknown in the first two cycles after power-up, and the decoder must not act on it then.

The first stage is fenced within 15 um of the west edge and the second within 15 um of the east edge, and the pins of both edges lie in a corridor of about 40 um at mid-height. The middle leg of about 205 um runs on M6 across the memory wall and has a whole cycle inside the block. Each outer leg belongs to the top within its 450 ps budget. The output registers of the demapper are placed west of the block and the input registers of the decoder east of it, level with the corridor, which keeps each outer leg a short straight run on M4.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each enters a two-flop reset synchronizer and acts synchronously in its domain. The top therefore needs no timing relation between a reset and its clock. At power-up both resets must be asserted together for at least four cycles of each clock, with both clocks running. While both are asserted the report output stage is cleared without condition and starts empty (Sanok-CSI plan, section Resets). The reset controller of the top drives both from the same power-on reset.

A reset of one domain alone is allowed. Its full effect is given in the Sanok-CSI interface manual, section Resets, and these are its consequences for the top:

- A ``clk`` reset alone clears the configuration, which must be written again over the ring, and leaves the memories as they are. ``elem_tready`` is low during it. A report whose first word has been taken is finished, and other report words are dropped. The ring keeps forwarding, and accesses to this node are answered with error code 2 until the ring node has seen the reset.
- A ``ring_clk`` reset alone clears the ring node and keeps the configuration. ``ring_rst_n`` must be held low for at least four ``ring_clk`` cycles and at least eight ``clk`` cycles. ``ring_out_valid`` is low from at most four ``ring_clk`` edges after ``ring_rst_n`` falls until the reset ends, a frame being forwarded is cut, and a response not yet sent is lost. The nodes downstream see the cut frame. The node leaves its reset at the second ``ring_clk`` edge after ``ring_rst_n`` rises, which is the reset synchronizer's delay. A frame whose first word is sampled at that edge or earlier is lost, and one whose first word is sampled at the next edge is taken or forwarded. This reset is best given while the ring carries no traffic, or to the whole ring at once.

Configuration ring
------------------

The block is one node of the modem's configuration ring, a daisy chain on ``ring_clk`` that carries frames of 16-bit words. ``ring_in_data`` and ``ring_in_valid`` come from the upstream node, and ``ring_out_data`` and ``ring_out_valid`` go to the downstream node. The node identifier is 1, set by the top-level parameter ``RING_NODE_ID`` at synthesis. It is fixed in the macro, and no other node of the ring may use it.

The node forwards frames for other nodes with one ring cycle of latency, or more while it sends a response, and takes requests addressed to it off the ring and answers them. Frames must be separated by at least one idle cycle. The frame format, the response bounds, the error codes and the register map are in the Sanok-CSI interface manual, sections Configuration ring and Registers.

Each ring leg between this node and its neighbours has 3,260 ps of the 8,138 ps period on the top's side. The ring pins sit together on the north edge above the memory wall with the ``ring_clk`` pin beside them. The upstream and downstream nodes are best placed near that part of the edge.

Scan
----

In test both clock pins carry the tester clock at 100 MHz. ``scan_en`` is 1 while the chains shift and 0 in capture cycles, and it also opens the clock gates. In mission mode the top holds ``scan_en`` at 0, as the ``func`` constraints assume.

All flops are scan flops on eight chains from ``scan_in[i]`` to ``scan_out[i]``, balanced to within one flop and ordered by placement. A scan flop passes its state to the next from ``QN``, and a chain inverts once per flop. The 236 ``ring_clk`` flops form one segment inside one chain, with a ``DLLx1`` lockup latch at each change of clock, clocked from the launching flop's leaf net and placed beside that flop. No chain ends on the first stage of a synchronizer. Since commit ``2afb093`` each ``scan_in`` port drives its chain through a ``BUFx4``, and the last flop of each chain drives ``scan_out`` through another.

``make views`` writes the chains as a DEF ``SCANCHAINS`` section, ``sanok_csi_scan.def``, by way of ``make scan-def``. Each chain is a separate partition, from a ``START PIN scan_in[i]`` through the ordered flops (``IN SI``, ``OUT QN``) and lockup latches (``IN D``, ``OUT Q``, ``BITS 0``) to a ``STOP PIN scan_out[i]``. The figures table gives the chain lengths and the chain that holds the ``ring_clk`` segment.

Memory views
------------

The five memories (``fakeram_256x128`` for ``u_est_lo``, ``u_est_hi`` and ``u_cov``, ``fakeram_256x64`` for ``u_rpt`` and ``fakeregfile_128x64`` for ``u_gram``) have typical timing and power views only. The block carries 10% on-chip variation on them instead of 5%, and the figures that rest on them are estimates:

- the timing of paths that start or end at a memory, at every corner, among them the worst hold path at FF and the worst setup paths at TT and FF,
- the power of the memories, which is part of the power of the IR analysis, and so the static IR drop, whose worst point lies at the Gram memory,
- the clock tree's load at the six memory clock pins.

No path from or to a port passes through a memory, because each port meets a register first. The port timing and the port arcs of the models therefore rest on the memory views only through the clock tree.

Figures
-------

Rows that name slew_split_release come from the release run of release 1.1 (runs/slew_split_release.rst, flow ``67b64e9``, recorded at ``e67d306``) and its views; they describe the signed-off block. Rows that name closure_eco2 come from the release run of release 1.0 (runs/closure_eco2.rst, flow ``f377a00``, commit ``3c69835``) and its views. Rows that name signoff_closure come from the closure build's sign-off run (runs/signoff_closure.rst, flow ``bcf5068``) and its views; the others come from the first full pass (runs/signoff_first.rst, flow ``66dfb69``) or the run that they name, and are kept for the history of the block. Its clock and slack reports from the flow were corrected in runs/timer_agreement.rst (commit ``e5939ab``), which read the same routed database with the final report's SPEF. The Run column names the record in runs/ with the flow commit of the first full pass or the commit of a later record. Rows marked "sign-off report" are read from the report of the sign-off run of the first full pass, which its record summarizes. Timing is in the ``func`` mode unless stated.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Figure
     - Value
     - Run
   * - ``clk`` insertion delay and skew, registers and memory clock pins, signed off
     - SS 339.2 to 389.7 ps, mean 365.7 ps, skew 50.5 ps; FF 210.5 to 265.4 ps, mean 240.0 ps, skew 54.9 ps
     - slew_split_release, ``67b64e9``, ``make clock-report`` in the release run
   * - ``ring_clk`` insertion delay and skew, signed off
     - SS 373.0 to 379.0 ps, skew 5.9 ps; FF 219.7 to 224.6 ps, skew 4.9 ps
     - slew_split_release, ``67b64e9``, ``make clock-report`` in the release run
   * - ``clk`` mean arrival at the port registers and farthest port register from it, SS, TT, FF
     - mean 341.5, 266.3, 224.8 ps; farthest 15.8, 21.5, 26.0 ps (window 45.2 ps), 0 of 802 outside
     - slew_split_release, ``67b64e9``, release run
   * - ``ring_clk`` mean arrival at the port registers, SS, TT, FF
     - 353.5, 262.4, 210.0 ps; farthest of 222 port registers 2.9, 2.9, 3.0 ps from it (window 406.9 ps)
     - slew_split_release, ``67b64e9``, release run
   * - Clock slew at the register clock pins, TT
     - at most 57.2 ps (limit 60), ``u_cov_acc/g_word[0].value[33]``, in both modes
     - slew_split_release, ``67b64e9``, release run and ``make clock-slew``
   * - Worst setup and hold slack, signed off
     - setup +16.3 ps at SS; hold +10.0 ps at FF in both modes, a scan path inside ``u_chest``
     - slew_split_release, ``67b64e9``, release run
   * - Static IR drop and power, signed off
     - VDD 9.24 mV (1.32%), VSS 10.3 mV (1.48%), which leaves the top 11.8 mV (1.68%) and 10.7 mV (1.52%) of the 21 mV limit; 76.9 mW at TT on the workload test
     - slew_split_release, ``67b64e9``, release run
   * - Clock tree path in the Liberty models, minimum to maximum over rise and fall, signed off
     - ``clk`` 291.3 to 383.3 ps at SS, 186.1 to 263.4 ps at FF. ``ring_clk`` 340.0 to 407.2 ps at SS, 202.0 to 218.6 ps at FF.
     - slew_split_release views, ``67b64e9``
   * - Liberty models against flat timing, wrapper less flat, worst port of any group, signed off
     - SS: hold at the inputs up to +26.2 ps (``llr_in_data[37]``), setup at the outputs down to -72.2 ps (``ring_out_data[12]``). FF: hold at the inputs up to +16.4 ps (``scan_in[7]``), setup at the outputs down to -43.0 ps (``rpt_tdata[17]``). The resets' maximum-delay paths are left out, as not comparable.
     - slew_split_release views, ``67b64e9``, ``make views-wrapper``
   * - M8 and M9 obstruction in the abstract
     - 14.0% and 14.2% of the die area
     - signoff_first, ``66dfb69``, views read-back
   * - Power of the IR analysis
     - 77.7 mW at TT on the workload test, 30.6 mW of it in the memories
     - signoff_first, ``66dfb69``, sign-off report
   * - Static IR drop, VDD
     - 9.27 mV (1.32%); 18.3 mV (2.61%) in the first full pass, before the M8 straps were narrowed to a 7.2 um pitch
     - signoff_closure, ``bcf5068``
   * - Static IR drop, VSS
     - 10.4 mV (1.48%); 15.6 mV (2.23%) in the first full pass
     - signoff_closure, ``bcf5068``
   * - Static drop left for the top, the 21 mV limit less the block's drop
     - VDD 11.7 mV (1.68%), VSS 10.6 mV (1.52%)
     - derived from the two rows above
   * - ``clk`` insertion delay and skew at SS, registers and memory clock pins
     - 301.1 to 396.9 ps, skew 95.8 ps
     - timer_agreement, ``e5939ab``, ``make clock-report`` on the database of signoff_first
   * - ``clk`` insertion delay and skew at FF
     - 180.1 to 245.0 ps, skew 64.9 ps
     - timer_agreement, ``e5939ab``, ``make clock-report`` on the database of signoff_first
   * - ``clk`` insertion delay and skew at TT
     - not measured
     -
   * - ``clk`` mean arrival at the port registers, SS, TT, FF
     - 324.9, 243.5, 197.4 ps
     - signoff_first, ``66dfb69``, sign-off report
   * - ``clk`` farthest port register from the mean arrival, SS, TT, FF
     - 45.3 ps (4 of 17,941 registers over 45.2 ps), 37.5 ps, 33.2 ps. Every ``clk`` register counted as a port register, since ``scan_en`` was then free in ``func``.
     - signoff_first, ``66dfb69``, sign-off report
   * - ``ring_clk`` insertion delay at SS
     - 102.3 to 115.9 ps
     - timer_agreement, ``e5939ab``, ``make clock-report`` on the database of signoff_first
   * - ``ring_clk`` insertion delay at TT and FF
     - not measured with the SPEF
     -
   * - ``ring_clk`` mean arrival at the port registers, SS, TT, FF
     - 98.4, 73.1, 58.8 ps, farthest of 222 port registers 9.2, 7.2, 6.1 ps from it
     - signoff_first, ``66dfb69``, sign-off report
   * - ``ring_clk`` at SS with the root delay, placement estimate
     - 365.4 to 369.6 ps, ring node mean 364.7 ps against 376.9 ps at the register bank
     - scan_clocks, ``e5939ab``, trial A, one delay buffer fewer than the committed flow
   * - Clock tree path in the Liberty models, minimum to maximum over rise and fall
     - ``clk`` 253.0 to 390.1 ps at SS, 157.6 to 238.3 ps at FF. ``ring_clk`` 83.9 to 178.1 ps at SS, 50.5 to 129.8 ps at FF.
     - signoff_first, ``66dfb69``, views
   * - Liberty models against flat timing, wrapper less flat, worst port of any group
     - SS: hold at the inputs up to +25.6 ps (``scan_in[0]``), setup at the outputs down to -72.8 ps (``rpt_tdata[22]``). FF: hold at the inputs up to +15.6 ps (``scan_in[0]``), setup at the outputs down to -39.6 ps (``rpt_tdata[0]``). The resets' maximum-delay paths differ by about 300 ps at SS and are not comparable.
     - closure_eco views, database of ``5deb576``, ``make views-wrapper``
   * - ``clk`` insertion delay and skew at SS, closure build
     - 296.1 to 428.0 ps, skew 131.9 ps, mean 365.1 ps (the block's target is 120 ps)
     - signoff_closure, ``bcf5068``, ``make clock-report``
   * - ``clk`` insertion delay and skew after the first ECO round, SS and FF, registers and memory clock pins
     - SS 296.1 to 419.5 ps, skew 123.4 ps, mean 364.9 ps; FF 180.4 to 262.2 ps, skew 81.8 ps. Read with the database's hierarchy; a flat reading of the SPEF as the flow writes it gives the same arrivals (runs/closure_eco2.rst).
     - closure_eco, database of ``5deb576``, ``make clock-report`` of ``c133b62``
   * - ``ring_clk`` insertion delay and skew at SS, closure build, with the root delay
     - 372.0 to 378.5 ps, skew 6.5 ps
     - signoff_closure, ``bcf5068``, ``make clock-report``
   * - Worst setup and hold slack, closure build
     - setup met at every corner (+14.3 ps at SS in the flow); hold -2.5 ps at FF on 5 endpoints at the write data of ``u_est_hi``, in both modes; the shift capture paths meet hold
     - signoff_closure, ``bcf5068``
   * - Worst setup and hold slack after the first ECO round
     - setup +14.3 ps at SS; hold +3.5 ps at FF at the write data of ``u_est_hi``, in both modes
     - closure_eco, ``5deb576``
   * - ``clk`` port registers outside the sign-off's window after the first ECO round
     - 2 of 802 at SS (``u_lane[1].u_lane/lead_power[17]`` 62.8 ps before the mean of 340.7 ps, window 45.2 ps), 1 at TT (46.1 ps); clock slew at TT 78.1 ps on 5 pins
     - closure_eco, ``5deb576``
   * - Worst setup slack, SS
     - -4.5 ps on 2 of 55,710 endpoints, inside ``u_cov_acc``
     - signoff_first, ``66dfb69``, and timer_agreement, ``e5939ab``
   * - Worst setup slack, TT and FF
     - +154.9 ps and +186.1 ps, from ``u_cov`` read data
     - signoff_first, ``66dfb69``, sign-off report
   * - Worst hold slack, SS, TT, FF
     - +5.7, +5.8, +0.69 ps, the last at the write data of ``u_est_lo``
     - signoff_first, ``66dfb69``, sign-off report
   * - Hold slack in ``shift``, ring node to register bank, SS, TT, FF
     - -204.4, -161.7, -139.9 ps on 30 endpoints
     - signoff_first, ``66dfb69``, TT from the sign-off report
   * - The same with the root delay, placement estimate
     - +15.8 ps at SS and +0.6 ps at FF into the register bank, +13.9 ps at FF back
     - scan_clocks, ``e5939ab``, trials A and A2
   * - Scan chains
     - chain 0 of 2,273 flops, chains 1 to 7 of 2,272, 18,177 scan flops in all
     - signoff_first, ``66dfb69``, ``make scan-chains``
   * - ``ring_clk`` segment
     - 236 flops on chain 5, between ``scan_lockup_5_1`` and ``scan_lockup_5_2``
     - signoff_first, ``66dfb69``, scan definition
   * - Clock slew at the lockup latch ``scan_lockup_5_2``, TT
     - 225.1 ps against a limit of 60 ps
     - signoff_first, ``66dfb69``

Release 1.1 against release 1.0
-------------------------------

Release 1.1 keeps the outline, the pins, the port budgets and the constraints of release 1.0. Its RTL mends six defects at the ports (Sanok-CSI interface manual and plan), and its back end builds the clock tree and the route by plan (Implementation flow, section Clock tree). For a top planned on release 1.0, these figures move (release 1.1 from runs/slew_split_release.rst and its views, release 1.0 from runs/closure_eco2.rst and its views):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.0
     - Release 1.1
   * - ``clk`` insertion delay and skew at SS, registers and memory clock pins, ``make clock-report``
     - 313.3 to 425.4 ps, mean 365.4 ps, skew 112.1 ps
     - 339.2 to 389.7 ps, mean 365.7 ps, skew 50.5 ps
   * - ``clk`` mean arrival at the port registers, SS, TT, FF, sign-off
     - 341.1, 255.8, 207.4 ps
     - 341.5, 266.3, 224.8 ps
   * - farthest ``clk`` port register from that mean, SS, TT, FF (window 45.2 ps)
     - 30.5, 24.3, 21.2 ps
     - 15.8, 21.5, 26.0 ps
   * - ``ring_clk`` mean arrival at the port registers, SS, TT, FF, sign-off
     - 353.5, 264.0, 213.6 ps
     - 353.5, 262.4, 210.0 ps
   * - Clock slew at the register clock pins, TT
     - 57.5 ps
     - 57.2 ps
   * - Worst setup and hold slack, sign-off
     - setup +14.3 ps at SS; hold +1.5 ps at FF
     - setup +16.3 ps at SS; hold +10.0 ps at FF
   * - Liberty models against flat timing, wrapper less flat, worst port of any group
     - SS: hold at the inputs up to +25.6 ps, setup at the outputs down to -74.6 ps; FF: +15.6 ps and -40.4 ps
     - SS: hold at the inputs up to +26.2 ps, setup at the outputs down to -72.2 ps; FF: +16.4 ps and -43.0 ps

The mean ``clk`` arrival at the port registers, against which the top balances the ``clk`` pin, moves by +0.4 ps at SS, +10.5 ps at TT and +17.4 ps at FF, and the ``ring_clk`` mean by 0.0, -1.6 and -3.6 ps. The port budgets are unchanged.

Status
------

The release run of release 1.1 passed every check of the sign-off and the block's own checks; signoff/pending is empty. What the top should still know:

- Hold at FF has 10.0 ps of margin inside the block, on a scan path, and the clock slew at TT 2.8 ps. Flat timing of the block inside the top can read hold 4 to 6 ps worse than the block alone.
- The Liberty models leave the on-chip derates out of their arcs (section Clocks): keep the hold margins given there, or time the block flat with the netlist and the SPEF.
- The block of release 1.0, which the top may still hold, carries the six defects that release 1.1 mends.
