Sanok-CSI interface
===================

Sanok-CSI is seen by the modem through five interfaces: the resource-element input from the FFT, the LLR bus that passes through it, the report stream, the configuration ring and the scan port. This manual gives what a user of the block sees at each of them. The internal units, formats and algorithms are described in the Sanok-CSI plan.

Ports
-----

=====================  ======  =====  ==========  ==============================================
Port                   Dir     Width  Clock       Function
=====================  ======  =====  ==========  ==============================================
``clk``                in      1                  Main clock, 1105.92 MHz
``rst_n``              in      1      async       Reset of the ``clk`` domain, active low
``ring_clk``           in      1                  Ring clock, 122.88 MHz, asynchronous to ``clk``
``ring_rst_n``         in      1      async       Reset of the ``ring_clk`` domain, active low
``elem_tdata``         in      128    clk         Resource element of four antennas
``elem_tvalid``        in      1      clk         Element valid
``elem_tlast``         in      1      clk         Last element of an OFDM symbol
``elem_tuser``         in      15     clk         Subframe start, subframe and frame number
``elem_tready``        out     1      clk         Element ready
``llr_in_data``        in      256    clk         LLR bus from the demapper
``llr_in_valid``       in      1      clk         LLR valid from the demapper
``llr_out_data``       out     256    clk         LLR bus to the decoder
``llr_out_valid``      out     1      clk         LLR valid to the decoder
``rpt_tdata``          out     64     clk         Report word
``rpt_tvalid``         out     1      clk         Report word valid
``rpt_tlast``          out     1      clk         Last word of a report
``rpt_tready``         in      1      clk         Report word ready
``ring_in_data``       in      16     ring_clk    Ring word from the upstream node
``ring_in_valid``      in      1      ring_clk    Ring word valid from the upstream node
``ring_out_data``      out     16     ring_clk    Ring word to the downstream node
``ring_out_valid``     out     1      ring_clk    Ring word valid to the downstream node
``scan_en``            in      1                  Scan shift enable, also the clock gates' test enable
``scan_in``            in      8                  Scan chain inputs
``scan_out``           out     8                  Scan chain outputs
=====================  ======  =====  ==========  ==============================================

Every input is registered at the block's edge before any logic, except ``rpt_tready``, which loads the report output stage directly, and the ring inputs, which pass a node-identifier compare and a small multiplexer on their way to the ring output register so that forwarding takes one cycle. The element input register has a hold enable, which keeps a beat while a short symbol waits (section Element input). Every output leaves from a register. The port budgets are given in the Sanok-CSI plan, section Clocks and timing.

Element input
-------------

The element input is an AXI4-Stream slave. A beat is transferred in a cycle in which ``elem_tvalid`` and ``elem_tready`` are both high. Each beat carries one resource element for the four receive antennas.

====================  ==========================================
Bits                  Content
====================  ==========================================
``[32a+15:32a]``      In-phase sample of antenna a (a = 0 to 3), signed
``[32a+31:32a+16]``   Quadrature sample of antenna a, signed
====================  ==========================================

The elements of one OFDM symbol arrive in subcarrier order, starting at the lowest subcarrier of the band, ``12 * N_RB`` beats in all, and ``elem_tlast`` marks the last one. A subframe has 14 symbols (normal cyclic prefix). The first beat of each subframe carries ``elem_tuser[0] = 1``, the subframe number in ``elem_tuser[4:1]`` (0 to 9) and the system frame number in ``elem_tuser[14:5]`` (0 to 1023). On every other beat ``elem_tuser`` is ignored. After a reset the block ignores beats until the first beat with ``elem_tuser[0] = 1``. A symbol with more or fewer beats than ``12 * N_RB`` is taken as it comes: positions are counted from the start of the symbol, and ``elem_tlast`` always ends it.

``elem_tready`` is registered. It is low from at most four ``clk`` edges after ``rst_n`` falls until the reset has ended, and while the selected-element FIFO is too full to take the beats that may already be on their way. It can also be low after an ``elem_tlast`` that comes fewer than ``6 + (110 - N_RB) / 2`` cycles after the subframe start or the end of the symbol before it (of its wait, if that symbol waited), while the scrambling state of the next symbol is prepared: for up to ``6 + (110 - N_RB) / 2`` cycles, at most 58. Symbols of ``12 * N_RB`` beats are never held back in this way. The input never drops an accepted beat.

LLR bus
-------

``llr_out_data`` and ``llr_out_valid`` equal ``llr_in_data`` and ``llr_in_valid`` delayed by exactly two ``clk`` cycles, in every cycle. The two stages have no reset and are never stalled, so neither reset of the block nor any traffic on its other ports disturbs the bus. The values in the first two cycles after power-up are unknown.

Report stream
-------------

The report port is an AXI4-Stream master of 64-bit words. A report has one or two words, and ``rpt_tlast`` marks its last word. ``rpt_tdata``, ``rpt_tvalid`` and ``rpt_tlast`` come from a two-entry output stage and stay stable while ``rpt_tvalid`` is high and ``rpt_tready`` is low. ``rpt_tready`` may be held low for any time. The search engine then stalls, and the element input fills and lowers ``elem_tready``. The stream is reset only by both resets together. A reset of the ``clk`` domain alone is not a reset of the stream, whose sink keeps running.

A periodic report is one word. An aperiodic report is two words. Word 0 of either:

=============  =================================================================
Bits           Content
=============  =================================================================
``[1:0]``      Process
``[2]``        1 for an aperiodic report
``[3]``        Rank minus one
``[9:4]``      Wideband hypothesis (0 to 47)
``[11:10]``    Wideband co-phase (0 to 3 for rank 1, 0 or 1 for rank 2)
``[15:12]``    Wideband CQI (0 to 15)
``[31:16]``    ``SUBFRAME`` value of the subframe start at which the later of the two measured occasions was taken, counting that start (1 for the first start after a reset)
``[47:32]``    Wideband metric of the chosen hypothesis, signed
``[52:48]``    Number of subbands searched
``[63:53]``    Zero
=============  =================================================================

Word 1 of an aperiodic report holds the differential subband CQI of subband s in bits ``[2s+1:2s]``, for s from 0 to 15, and zero in bits ``[63:32]``. The code is 0 for a subband CQI equal to the wideband CQI, 1 for one higher, 2 for two or more higher and 3 for one or more lower. Subbands at or above the number of subbands searched read 0.

Each search of a process gives its periodic report. When an aperiodic request was made for the process before the search's result reached the arbiter, the periodic report is followed by an aperiodic report with the same word 0 except bit 2.

Reports leave in the order in which their searches finish.

Configuration ring
------------------

The ring is a daisy chain of nodes on ``ring_clk``. It carries frames of 16-bit words. A frame is a run of cycles with ``ring_in_valid`` high, and frames are separated by at least one cycle with the valid low. The node of this block has the identifier 1 (parameter ``RING_NODE_ID``).

Frame header, the first word of every frame:

===========  =====================================================
Bits         Content
===========  =====================================================
``[15:10]``  Destination node
``[9:8]``    Operation: 0 read request, 1 write request, 2 response, 3 error response
``[7:2]``    Source node
``[1:0]``    Error code in an error response, otherwise 0
===========  =====================================================

A read request is the header and the register address, two words. A write request is the header, the address and the data, three words. A request of any other length is malformed. Every response is three words: the header, with the destination and source of the request swapped, the address (zero when the request had none), and the data. The data of a read response is the register value, of a write response the 16 bits written as they were sent, and of an error response zero.

============  ==============================================================
Error code    Meaning
============  ==============================================================
1             Busy: an access to this node was still outstanding
2             Reset: the ``clk`` domain is in reset, or its reset has not yet been acknowledged by the ring node
3             Refused: unmapped address, read-only register, a value out of range, a write to a locked register, or a malformed request
============  ==============================================================

A frame whose destination is not this node is forwarded unchanged, with one cycle of latency, or more while a response of this node is being sent. A request addressed to this node is removed from the ring and answered by one response frame. A response or error response addressed to this node is removed and ignored.

The node starts a response only when its forwarding buffer is empty and ``ring_in_valid`` is low, so a response is never cut and no forwarded frame loses a word. While the response is sent, arriving words wait in the forwarding buffer, which holds four words. The buffer empties again by leaving out idle cycles beyond the one that must separate two frames. Frames may therefore arrive back to back with one idle cycle at any time.

On a ring without other traffic a register access takes at most 12 ring cycles from the last word of the request to the first word of its response. Frames passing through the node can delay the response further, because it waits for the forwarding buffer to empty. A request that arrives while an earlier access of this node is outstanding, or before the last word of its response has been sent, is answered with a busy error response. The node holds one busy response. A further request while that busy response is unsent is removed from the ring without a response. Accesses to this node that start at least 16 ring cycles after the last word of the previous response never meet either case. The ring clock is asynchronous to ``clk``, and the block works at any ratio of the two frequencies. The bounds in ring cycles given here, 12 to a response and 16 of spacing, hold at 122.88 MHz against 1105.92 MHz. With a faster ring clock they take more ring cycles.

After its own reset the node forwards and decodes nothing until it has seen ``ring_in_valid`` low for one cycle, so the tail of a frame that the reset cut is never taken as a frame. The last cycle of the reset counts as such a cycle. ``ring_out_valid`` is low during the ring reset, from at most four ``ring_clk`` edges after ``ring_rst_n`` falls, which is the reset synchronizer's delay, until the reset has ended. The node leaves its reset at the second ``ring_clk`` edge after ``ring_rst_n`` rises, which is again the synchronizer's delay, and first samples the ring at the third edge. A frame whose first word is sampled at the second edge or earlier is lost. A request whose first word is sampled at the third edge, the first ring cycle after the reset, is answered, and a frame for another node that starts there is forwarded.

Registers
---------

Registers are 16 bits wide and live in the ``clk`` domain. Each is read and written through the ring. Unused bits read 0 and are ignored on a write. A write is refused, with error code 3, to a read-only register, to an address that is not listed, with a value outside the listed range, or to a register that is locked at the time.

Global registers:

=========  ================  ====  =======  ================================================
Address    Name              Type  Reset    Content
=========  ================  ====  =======  ================================================
0x0000     ``ID``            RO    0xC5xx   ``[15:8]`` block code 0xC5, ``[3:0]`` search lanes
0x0001     ``N_RB``          RW    100      ``[6:0]`` resource blocks in the band, 6 to 110
0x0002     ``SB_SIZE``       RW    8        ``[3:0]`` resource blocks per subband, 1 to 8
0x0003     ``NUM_SB``        RO    13       ``[4:0]`` subbands, the ceiling of N_RB / SB_SIZE
0x0004     ``CQI_OFFSET``    RW    176      ``[9:0]`` metric offset of the CQI scale
0x0005     ``APERIODIC``     RW    0        write ``[15] = 1`` with ``[1:0]`` = process to request a report; a write with ``[15]`` = 0 is accepted and requests nothing; read ``[3:0]`` requests not yet answered
0x0006     ``STATUS``        RO    0        ``[3:0]`` CSI-RS occasion complete, ``[7:4]`` CSI-IM occasion complete, ``[11:8]`` search started and not reported, ``[12]`` stall
0x0007     ``SUBFRAME``      RO    0        ``[15:0]`` count of subframe starts since reset
=========  ================  ====  =======  ================================================

A write to ``N_RB``, ``SB_SIZE`` or ``CQI_OFFSET`` is refused while any process is enabled or holds an occasion (section Shared resources), so a search always uses the geometry of its occasions. A write to ``N_RB`` or ``SB_SIZE`` is also refused when it would make ``NUM_SB`` larger than 16.

Process registers, at 0x0010 + 0x10 * p for process p (0 to 3):

=======  =================  ====  =====  ==============================================
Offset   Name               Type  Reset  Content
=======  =================  ====  =====  ==============================================
0x0      ``ENABLE``         RW    0      ``[0]`` process enabled
0x1      ``RS_CONFIG``      RW    0      ``[2:0]`` eight-port CSI-RS configuration, 0 to 4
0x2      ``RS_ID``          RW    0      ``[8:0]`` scrambling identity, 0 to 503
0x3      ``RS_PERIOD``      RW    1      ``[2:0]`` period code: 0 to 4 for 5, 10, 20, 40, 80 subframes
0x4      ``RS_OFFSET``      RW    0      ``[6:0]`` subframe offset, below the period
0x5      ``IM_CONFIG``      RW    0      ``[3:0]`` CSI-IM configuration, 0 to 9
0x6      ``IM_PERIOD``      RW    1      ``[2:0]`` period code as for ``RS_PERIOD``
0x7      ``IM_OFFSET``      RW    0      ``[6:0]`` subframe offset, below the period
0x8      ``DELAY``          RW    4      ``[7:0]`` subframes from ready to the report deadline
0x9      ``STATE``          RO    0      ``[2:0]`` 0 collecting, 1 ready, 2 searching, 3 suspended, 4 waiting for its result, 5 reporting
0xA      ``OVERRUNS``       RO    0      ``[15:0]`` occasions not measured because the process was busy, saturating
=======  =================  ====  =====  ==============================================

Registers 0x1 to 0x8 of a process are locked while its ``ENABLE`` is 1 or it holds an occasion, so no occasion is measured or paired under a configuration other than the one it was taken with. A write of a period code is refused when the offset is not below the new period, so the offset is written first when the period shrinks.

Memory windows, read only:

=================  ==========================================================
Address            Content
=================  ==========================================================
0x1000 to 0x17FF   ``u_cov``: address bits ``[10:3]`` give the word, ``[2:0]`` the 16-bit slice, 0 the lowest
0x2000 to 0x23FF   ``u_rpt``: address bits ``[9:2]`` give the word, ``[1:0]`` the 16-bit slice
=================  ==========================================================

A window read waits for a cycle in which the search engine is not stalled and no unit of the search engine uses that memory. It returns the word as it is at that cycle, so a read during accumulation or search may see a partial sum.

Scan
----

In test both clock ports carry the tester clock at 100 MHz. ``scan_en`` is 1 while the chains shift and 0 in capture cycles. Eight chains, balanced to within one flop, run from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` also opens every clock gate. The chain order is written out with the layout as the scan definition for the modem top. In mission mode ``scan_en`` must be 0. Capture cycles may launch from the ring node and capture in the register bank, since one tester clock drives both domains.

Resets
------

Both resets are asynchronous inputs, synchronized inside the block, and act synchronously. At power-up both must be asserted together for at least four cycles of each clock. A reset of the ``clk`` domain alone is asserted for at least four ``clk`` cycles.

A reset of the ``clk`` domain alone clears all control state in that domain, configuration included, and leaves the memories as they are. ``elem_tready`` is low during it. A report whose first word has already been taken is finished: its second word stays on offer until taken, and then ``rpt_tvalid`` stays low until the reset ends. Every other report word in the output stage is dropped from at most four ``clk`` edges after ``rst_n`` falls. The ring keeps forwarding frames. Accesses to the register bank are answered with error code 2 while the ``clk`` domain is in reset and until the ring node has seen that the reset happened. An access that was outstanding when the reset came is answered with error code 2 and is either done completely or not at all. The first access after that completes normally.

A reset of the ``ring_clk`` domain alone clears the ring node. ``ring_out_valid`` is low during it, a frame that was being forwarded is cut, and a response not yet sent is lost. The ``clk`` domain keeps its configuration and carries on. A window read that still waits for its memory when the ring node's request falls is dropped, and any other access in progress finishes in the register bank. Both sides of the handshake then end idle, and the next access is done as it is answered. This needs ``ring_rst_n`` to be held low for at least four ``ring_clk`` cycles and at least eight ``clk`` cycles.

Shared resources
----------------

The following cases are defined. Where a case is not listed, the order is free and the result does not depend on it.

- An estimate or covariance write for a new occasion while that process is searched cannot happen: the extractor takes no new occasion of a process from the time it takes one until the process's search has been reported. The skipped occasion is counted in ``OVERRUNS``.
- A ring read of ``u_cov`` or ``u_rpt`` during accumulation or search returns the word as it stands, which may be a partial sum.
- The two halves of the Gram memory are written by the former and read by the lanes. A half is written only after the lanes have read it for the last time, and read only after the former has written all of it. Neither side ever waits on the other for more than one subband.
- In ``u_rpt`` the selector has priority. The arbiter and the ring read only in cycles without a stall in which the selector does not use it, the arbiter before the ring.
- In ``u_est_lo`` and ``u_est_hi`` the estimator has priority over the former. In ``u_cov`` the covariance accumulator has priority over the former, and both over the ring.
- A new occasion of a process that starts while the process is being searched is not taken (first case).
- An aperiodic request for a process that is searched, suspended, ready or waiting for its result is answered from that search, which then runs at the aperiodic priority. A request for a process that is collecting is answered from its next search. A second request for the same process before the first is answered is merged with it.
- A process holds an occasion from the subframe start at which the occasion is taken until the arbiter has composed the report of its search, or until the occasion is dropped. The locks of section Registers keep the configuration and the geometry of its occasions for that time.
- Clearing ``ENABLE`` stops the extractor from taking new occasions of the process. Occasions already taken complete, and a process whose occasions are complete is searched and reported.
- An occasion is dropped, and its bit in ``STATUS`` cleared, when its second symbol ends without an element of the process or the subframe ends before that symbol (a subframe start ends the symbol in progress). While ``ENABLE`` is 0, a complete occasion is dropped when the process holds no occasion of the other kind. A drop is not counted in ``OVERRUNS``, and the next occasion of that kind can be taken.
