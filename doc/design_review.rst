Sanok-CSI design review
=======================

The plan of the block was reviewed against the requirements before the design work, by readers who had no part in it. Each worked concrete cases through the plan and reported only the faults that they could show. A second reading of the plan added R14 to R19. Every fault below has been corrected in the Sanok-CSI plan and interface manual, and each names the testbench run (``+test=...`` of the top-level testbench) or the flow run (a record in runs/) that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``rpt_tready`` registered before any logic, the output register learned of a transfer one cycle late, so every word was offered twice under steady ready, and a word was overwritten when ready fell.
     - serious
     - The raw ``rpt_tready`` loads a two-entry output stage, and the stall is decoded from that stage's fill level.
     - ``stall`` runs (random backpressure, every word exactly once)
   * - R2
     - The stall held the registers around each memory but not the macro's own read, so the broadcast lost one entry and repeated the next, and read-modify-writes failed alike.
     - serious
     - Each wrapper drops the macro's enables in a stalled cycle and keeps its last read word until the next read.
     - ``stall`` runs, and the stall slack line of every run record
   * - R3
     - A lane result held through three stalled cycles was added four times, and a one-cycle command sent in a stalled cycle was lost, after which the arbiter waited for ever.
     - serious
     - Valids leaving the stalled units are taken only in cycles without a stall, by the receiver's own stall copy, and commands into them are levels held until taken.
     - ``stall`` runs with stalls at subband boundaries, half swaps and preemptions, under the watchdog
   * - R4
     - A process whose CSI-IM came after its CSI-RS was searched with the previous occasion's covariance, or with never-written words after reset.
     - serious
     - A process is ready only when a CSI-RS and a CSI-IM occasion taken since its last release are both complete.
     - ``im_after_rs``
   * - R5
     - A ``clk`` reset in the middle of a ring write let the register bank do the write after the ring node had answered with an error.
     - serious
     - The reset sets a sticky flag that the ring node must acknowledge. The bank acts on no request while it is set, and an outstanding access ends with error code 2.
     - ``reset_clk`` (handshake cut in each phase, access in the first cycle after)
   * - R6
     - A report cut by a ``clk`` reset between its two words joined its first word to the next report at the sink.
     - serious
     - A report enters the output stage whole, and a report whose first word has gone is finished during the reset.
     - ``reset_clk`` (reset between the two words under backpressure)
   * - R7
     - With ``elem_tready`` and the input both registered, a second beat in flight was lost when the FIFO's last entry filled.
     - minor
     - ``elem_tready`` falls while three or fewer entries are free.
     - ``stall`` runs with a full element FIFO
   * - R8
     - Five and seven lanes gave partial passes and missed the search time.
     - minor
     - ``LANES`` takes 4, 6 or 8 only.
     - ``workload`` (``subband_search_cycles`` and ``search_lanes``)
   * - R9
     - The Gram pin register and broadcast stages lay in the corridor rows that the plan had closed to other cells.
     - minor
     - Only the two LLR fences are closed.
     - floorplan check in CI (keep-outs), runs/flow_bringup.rst
   * - R10
     - M7 is vertical in this kit, so the LLR middle leg could not run on it over the macros.
     - minor
     - The middle leg runs on M6 in a 40 um band, with M7 for jogs only.
     - global route of the placed block (``make route-probe``), runs/place_lanes4_second.rst
   * - R11
     - ``set_max_delay -datapath_only`` is not an option of this timer.
     - minor
     - Crossings use ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.
     - ``signoff run --early`` in CI
   * - R12
     - A second frame for this node within one access time was lost.
     - minor
     - A busy error response, and a stated shortest spacing between accesses.
     - ``ring``
   * - R13
     - After a ring reset in the middle of a frame the node forwarded the tail as a new frame.
     - minor
     - After its reset the node decodes and forwards nothing until ``ring_in_valid`` has been low.
     - ``reset_ring``
   * - R14
     - A ``clk`` reset during a stall never reached the stalled units, because their clock gates were closed and the output stage keeps a half-sent report through the reset. The units resumed an old search under a reset arbiter.
     - serious
     - The stall needs the arbiter's report slot, which the reset clears, and each region's gate enable is also forced by a registered copy of the reset. Memory enables stay off during the reset.
     - ``reset_clk`` (reset for 100 cycles in a stall with ``rpt_tready`` low)
   * - R15
     - An element selected by two processes, as with a shared CSI-IM resource, either overflowed a FIFO counted per process or reached only one process.
     - serious
     - One FIFO entry per beat with a CSI-RS and a CSI-IM process mask, removed only when every marked process has used it. ``elem_tready`` counts entries.
     - ``shared``, ``stall``
   * - R16
     - A read response started in an idle cycle collided with a frame that arrived in the next cycle, since the ring has no ready.
     - serious
     - A four-word forwarding buffer delays arriving words while a response is sent, and a response starts only with the buffer empty and the input idle.
     - ``ring`` (back-to-back frames during a response)
   * - R17
     - An aperiodic request for the process being searched restarted it in the same wideband sums, which counted subbands twice in the periodic report.
     - serious
     - No second search of a process is started. Its running search takes the aperiodic priority and gives both reports.
     - ``preempt``
   * - R18
     - The free-running arbiter read and wrote ``u_rpt`` in cycles in which the stalled selector held a read, so one of them saw the other's word.
     - serious
     - The arbiter and the ring use ``u_rpt`` only in cycles without a stall in which the selector does not, and no stall source depends on such an access.
     - ``stall`` runs with aperiodic reports
   * - R19
     - The output stage keeps its state through ``rst_n``, so after power-up it could offer a report that was never made.
     - serious
     - While both resets are asserted, which the interface requires at power-up, the output stage is cleared without condition.
     - ``make fourstate`` (four-state Icarus simulation after power-up, seen to fail by ``make fourstate-fails``), ``reset_clk``
