Sanok-CSI plan
==============

Sanok-CSI measures the channel state of up to four CSI processes in an LTE-Advanced handset modem and reports rank, PMI and CQI for each. It is hardened in ASAP7 as one flat macro, ``sanok_csi``, at 1105.92 MHz, with about 50,000 cells and five SRAM macros. This manual is the specification of the block: units, number formats, algorithms, timing, resets and floorplan. The ports and registers are in the Sanok-CSI interface manual.

Data flow
---------

Post-FFT resource elements for four receive antennas enter on the west edge, one element per beat. The extractor (``csi_extract``) keeps the elements of each process's CSI-RS and CSI-IM patterns and queues them in the selected-element FIFO. The channel estimator (``csi_chest``) removes the scrambling from the pilot elements, despreads the port pairs and sums per subband into ``u_est_lo`` and ``u_est_hi``. The covariance accumulator (``csi_cov``) sums the outer products of the CSI-IM elements per subband into ``u_cov``.

A process becomes ready when both its CSI-RS occasion and its CSI-IM occasion are complete. The arbiter (``csi_arbiter``) lends the search core to the ready process whose report is due first, one subband at a time. For each subband the former (``csi_former``) reads the estimates and the covariance diagonal, whitens, and writes the 36 entries of the 8x8 Gram matrix into one half of ``u_gram``. The broadcast unit (``csi_bcast``) reads the other half once per pass and sends each entry to every lane (``csi_lane``) in the same cycle. Each lane evaluates one hypothesis per pass. The selector (``csi_select``) adds the subband metrics into the wideband sums in ``u_rpt``, keeps each subband's best hypothesis and, after the last subband, picks the wideband hypothesis and computes the CQI. The arbiter then composes the report, and the report unit (``csi_report``) sends it on the south edge.

The LLR bus (``csi_llr_pipe``) only passes through the block: two register stages from the west edge to the east edge.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Clock
     - Stalled
   * - ``sanok_csi``
     - Top level, port registers, reset synchronizers, stall decoders, memory wrappers
     - both
     - no
   * - ``csi_ring_node``
     - Ring frame decode, forwarding buffer, responses
     - ring_clk
     - no
   * - ``csi_regs``
     - Configuration and status registers, memory windows
     - clk
     - no
   * - ``csi_extract``
     - Position counters, patterns, scrambling, element FIFO
     - clk
     - no
   * - ``csi_chest``
     - Descrambling, CDM despreading, subband sums
     - clk
     - yes
   * - ``csi_cov``
     - CSI-IM outer products, subband sums
     - clk
     - yes
   * - ``csi_former``
     - Reciprocal table, whitened Gram matrix
     - clk
     - yes
   * - ``csi_bcast``
     - Gram read sequencer and broadcast pipeline
     - clk
     - yes
   * - ``csi_lane``
     - One hypothesis per pass
     - clk
     - yes
   * - ``csi_select``
     - Subband and wideband choice, rank and CQI
     - clk
     - yes
   * - ``csi_arbiter``
     - Process states, deadlines, preemption, report words
     - clk
     - no
   * - ``csi_report``
     - Two-entry output stage
     - clk
     - no
   * - ``csi_llr_pipe``
     - Two stages of 257 flops
     - clk
     - no
   * - ``csi_stall_decode``
     - Regional copy of the stall sources and its decoder
     - clk
     - no
   * - ``csi_sram_256x128``, ``csi_sram_256x64``, ``csi_regfile_128x64``
     - Memory wrappers
     - clk
     - by port
   * - ``csi_multiply``, ``csi_compress``, ``csi_add_select``
     - Carry-save products and carry-select adds of the lanes and the former
     - clk
     - yes
   * - ``csi_clock_gate``
     - ICG cell wrapper
     - clk
     - no
   * - ``csi_sync2``
     - Two-flop synchronizer
     - any
     - no
   * - ``csi_reset_sync``
     - Two-flop reset synchronizer
     - any
     - no

The lane count is the top-level parameter ``LANES``, which takes 4, 6 or 8 so that the 48 hypotheses fill whole passes. The value in the RTL is 4, the one whose synthesis comes nearest 50,000 cells (runs/cell_count.rst). It is readable in the ``ID`` register.

Number formats
--------------

All arithmetic is two's complement. A rescale drops low bits, which is a floor for signed values (an arithmetic shift right), everywhere except at the estimator output, which rounds half up and saturates. Widths are chosen so that no sum overflows in normal use. Where a value can still leave its width, this manual gives a clamp, or the value wraps as a register of that width does (the descrambled pilot of the input pair -32768, -32768).

===============================  ================  ================================================
Quantity                         Format            Where
===============================  ================  ================================================
Input sample (I or Q)            16-bit signed     ``elem_tdata``
Descrambled pilot                17-bit signed     ``csi_chest``
Half-occasion pilot sum          20-bit signed     ``csi_chest``, partial in ``u_est_*``
Channel estimate                 16-bit signed     ``u_est_*``
Covariance sum                   32-bit            ``u_cov`` (diagonal unsigned, others signed)
Reciprocal                       12-bit unsigned   ``csi_former`` table
Gram entry                       24-bit signed     ``u_gram``
Beam weight                      12-bit signed     ``csi_lane`` table
Lane accumulator                 36-bit signed     ``csi_lane``
Log metric                       10-bit unsigned   ``csi_lane``
Hypothesis metric                16-bit signed     ``csi_lane`` to ``csi_select``
Wideband sum                     16-bit signed     ``csi_select``, ``u_rpt``
===============================  ================  ================================================

Element positions
-----------------

The extractor counts the beats of each symbol: subcarrier k from 0, resource block ``rb = k / 12``, position in the block ``kr = k mod 12`` and subband ``sb = rb / SB_SIZE``. It counts symbols l from 0 at each subframe start and steps l at each ``elem_tlast``. Beats after the fourteenth ``elem_tlast`` of a subframe, and beats with ``rb`` at or above ``N_RB``, are never selected. The subframe index is ``n = 10 * sfn + subframe`` from the start beat. A 16-bit subframe counter steps at each start beat and gives the report deadlines.

Patterns
--------

The patterns are those of 3GPP TS 36.211, section 6.10.5.2, for the normal cyclic prefix and frame structure type 1. A configuration c gives a subcarrier k' and a symbol l0 of the subframe (l' plus 7 for the second slot):

====  ====  ====
c     k'    l0
====  ====  ====
0     9     5
1     11    9
2     9     9
3     7     9
4     9     12
5     8     5
6     10    9
7     8     9
8     6     9
9     8     12
====  ====  ====

The eight-port CSI-RS of configuration c (0 to 4) occupies, in every resource block and in symbols l0 and l0+1, the positions ``kr = k'`` (ports 15 and 16, pair 0), ``k' - 6`` (ports 17 and 18, pair 1), ``k' - 1`` (ports 19 and 20, pair 2) and ``k' - 7`` (ports 21 and 22, pair 3). The CSI-IM of configuration c (0 to 9) occupies ``kr = k'`` and ``k' - 6`` in symbols l0 and l0+1, four elements per resource block.

A CSI-RS occasion of process p falls in subframe n when ``(n - RS_OFFSET) mod T = 0``, with T the period of ``RS_PERIOD``. Because 10 divides every frame, ``n mod T`` is taken from the subframe and the low bits of the frame number: ``subframe mod 5``, ``subframe``, ``10 * (sfn mod 2) + subframe``, ``10 * (sfn mod 4) + subframe`` or ``10 * (sfn mod 8) + subframe``. CSI-IM occasions follow ``IM_PERIOD`` and ``IM_OFFSET`` in the same way.

Taking occasions
----------------

At each subframe start the extractor decides, for each enabled process, whether it takes that subframe's CSI-RS occasion and its CSI-IM occasion. It takes an occasion when one falls in the subframe and the process holds no occasion of that kind. It then holds it until the arbiter releases the process after its report, or until the occasion is dropped. A release or a drop that comes with a subframe start acts first, so that subframe's occasion can be taken. An occasion that falls while the process holds one is skipped and counted in ``OVERRUNS``, once for each kind. An occasion is complete at the marker of its second symbol, and only a process that had elements in that symbol completes there. A subframe start that arrives inside a symbol ends the symbol as its ``elem_tlast`` would, and the start beat, which is never selected, carries the marker entry. A symbol after the fourteenth of a subframe is never selected.

An occasion is dropped in these cases:

- its second symbol ends without an element of the process, or the next subframe start comes before that symbol, so it can never complete,
- the process is disabled, the occasion is complete and the process holds no occasion of the other kind, so it can never have a partner.

A drop frees the occasion as a release does, without a count in ``OVERRUNS``, and the arbiter clears its complete flag. A disabled process therefore finishes a pair of which it has taken both occasions. A dropped occasion may have written half-0 sums to ``u_est_lo``, ``u_est_hi`` or ``u_cov``. The next occasion of that kind writes the half-0 word of each subband in which it has elements before it reads the word back, so with whole symbols those sums reach no report.

A process has at most one CSI-RS and one CSI-IM occasion in hand, and its memory words are never written while it is searched. The CSI-IM occasion may come before or after the CSI-RS occasion, in the same or a later subframe. The search uses the two occasions that the process holds when it becomes ready.

Scrambling
----------

The pilot sequence is that of 3GPP TS 36.211, section 6.10.5.1. In symbol l of slot ns (l from 0 to 6 within the slot, ns from 0 to 19) the Gold sequence c(i) is initialized with

``c_init = 1024 * (7 * (ns + 1) + l + 1) * (2 * RS_ID + 1) + 2 * RS_ID + 1``

taken modulo 2^31, with the usual generators ``x1(i+31) = x1(i+3) + x1(i)`` and ``x2(i+31) = x2(i+3) + x2(i+2) + x2(i+1) + x2(i)`` modulo 2, ``x1`` starting at 1 followed by 30 zeros, ``x2`` at ``c_init``, and ``c(i) = x1(i + 1600) + x2(i + 1600)``. Resource block rb of the band uses the bits ``c0 = c(2m)`` and ``c1 = c(2m+1)`` with ``m = rb + (110 - N_RB) / 2`` (integer division). All ports of the process use the same pair in that block.

The extractor prepares the generator state for each pilot symbol of each process during the previous symbol: it loads ``x2`` advanced by 1600 steps with a constant matrix applied to ``c_init``, the matching constant for ``x1``, and then advances both by ``2 * (110 - N_RB) / 2`` steps. The state is loaded at the ``elem_tlast`` of the previous symbol, and the preparation for the symbol after it starts in the next cycle. A subframe start beat starts it again. During the symbol it advances both by two steps at the start of every resource block after the first. The pilot symbols are never the first symbol of a subframe, so the previous symbol always exists.

The next state is ready ``6 + (110 - N_RB) / 2`` cycles after a load or a start beat, at most 58 cycles for six resource blocks, so a symbol of ``12 * N_RB`` beats never waits for it. A symbol that ends sooner, as the interface allows, waits: the load is delayed until the preparation is done, ``elem_tready`` is held low, and the input register keeps the one beat that was already past the port. That beat is counted once the state is loaded. The slot and symbol numbers of a preparation are taken in its first cycle, before a beat of the next symbol can move them.

The descrambled pilot of one antenna is ``y = x * (a - j b)`` with ``a = 1 - 2 c0`` and ``b = 1 - 2 c1``, that is

``y_re = a * x_re + b * x_im`` and ``y_im = a * x_im - b * x_re``,

without the factor of 1/sqrt(2), as a 17-bit value. The one input pair that gives +65536 wraps.

Selected-element FIFO
---------------------

The extractor writes one entry per selected beat, whatever the number of processes that select it, and one marker entry at the end of a symbol in which any process selected an element. When the last beat of the symbol is itself selected, its entry also carries the marker, so a beat never needs two entries. An entry holds:

- the four-antenna element (128 bits),
- a CSI-RS mask and a CSI-IM mask, one bit per process,
- for each process: the port pair (2 bits), the symbol half (0 for l0, 1 for l0+1) and the scrambling bits c0 and c1,
- the subband,
- the marker flag.

The FIFO has eight entries. The head entry stays until the estimator has served every process of its CSI-RS mask and the covariance accumulator every process of its CSI-IM mask, lowest index first. The estimator takes about two cycles per process and the covariance accumulator, which shares four multipliers over eight rounds, about twelve. At the input's real rate of about one beat in 66 cycles the FIFO stays nearly empty. Beats that arrive back to back are held back by ``elem_tready``. Both units see the marker entries.

``elem_tready`` is a register. The input register and the selection stage hold up to two beats that are past the port and not yet in the FIFO, so ``elem_tready`` is cleared for the next cycle when the free entries, counted after this cycle's write and read, are three or fewer. No accepted beat is lost, because at most two more beats arrive after ``elem_tready`` falls. It is also cleared while a short symbol waits for its scrambling state (section Scrambling).

Channel estimator
-----------------

The estimator keeps, for each process, pair and antenna, the complex sum of the descrambled pilots of the current subband and symbol half (20-bit signed parts). When the head entry's subband differs from the subband being summed, or a marker entry arrives, it first writes out the sums of every process that has pilots in this symbol. It then clears them.

In symbol half 0 the sums S0 are written as they are: word ``{p, sb, a}`` of ``u_est_lo`` holds pairs 0 and 1 and of ``u_est_hi`` pairs 2 and 3, each pair as S0 real in bits ``[40q+19:40q]`` and S0 imaginary in ``[40q+39:40q+20]`` for q = 0, 1. In symbol half 1 the estimator reads those words back and writes the estimates of the two ports of each pair:

``h_even = sat16((S0 + S1 + 8) >> 4)`` and ``h_odd = sat16((S0 - S1 + 8) >> 4)``

for real and imaginary parts separately, with ``>>`` the arithmetic shift and sat16 the clamp to [-32768, 32767]. This is the round half up of the sum divided by 16. Word ``{p, sb, a}`` of ``u_est_lo`` then holds ports 15 to 18 and of ``u_est_hi`` ports 19 to 22, port 15 + 4u + v in bits ``[32v+15:32v]`` (real) and ``[32v+31:32v+16]`` (imaginary). The address is ``{p[1:0], sb[3:0], a[1:0]}``.

At the marker entry of symbol l0+1 the CSI-RS occasion of that process is complete, and the estimator signals it to the arbiter once its last write is done.

Covariance accumulator
----------------------

For each selected CSI-IM element n (four antennas) and each process of its mask, the accumulator adds the products ``n_a * conj(n_b)`` for a <= b to that process's sums:

- diagonal: ``(n_a_re^2 + n_a_im^2) >> 6``, unsigned,
- off-diagonal real: ``(n_a_re * n_b_re + n_a_im * n_b_im) >> 6``,
- off-diagonal imaginary: ``(n_a_im * n_b_re - n_a_re * n_b_im) >> 6``.

The sums are 32 bits wide. They are written out at subband changes and markers as in the estimator. In symbol half 0 they are written as they are. In half 1 the words are read back, added and written. The address is ``{p, sb, w}``:

====  ======================  ======================  ======================  ======================
w     bits [31:0]             [63:32]                 [95:64]                 [127:96]
====  ======================  ======================  ======================  ======================
0     R00                     R11                     R22                     R33
1     R01 real                R01 imaginary           R02 real                R02 imaginary
2     R03 real                R03 imaginary           R12 real                R12 imaginary
3     R13 real                R13 imaginary           R23 real                R23 imaginary
====  ======================  ======================  ======================  ======================

At the marker of symbol l0+1 the CSI-IM occasion is complete and is signalled once the last write is done.

Former
------

The former takes a command ``(p, sb, first, last)`` from the arbiter when it is idle and a Gram half is free. It reads the four words ``{p, sb, a}`` of both estimate memories, giving h(a, i) for antenna a and port i = 0 to 7 (ports 15 to 22), and word ``{p, sb, 0}`` of ``u_cov``, once for each antenna, giving the noise power ``s_a = Raa``.

Each ``s_a`` is normalized: ``e_a`` is the position of its leading one (``s_a = 0`` counts as 1), and ``m_a`` is the 8-bit value ``s_a >> (e_a - 7)`` for ``e_a >= 7`` or ``s_a << (7 - e_a)`` below. The reciprocal table gives ``r_a = floor((2^19 - 1) / m_a)``, a 12-bit value for m from 128 to 255, so that ``r_a * 2^-(e_a + 12)`` is close to ``1 / s_a``.

The 36 entries are taken in the order of the upper triangle by rows, entry e for (i, k) with i <= k: (0,0), (0,1), ..., (0,7), (1,1), ..., (7,7). Entry (i, k) is

``G(i,k) = clamp24( sum over a of ((q_a * r_a) >> (e_a + 4)) )``

for real and imaginary parts separately, where ``q_a = conj(h(a,i)) * h(a,k)``, so ``q_re = h_re(a,i) h_re(a,k) + h_im(a,i) h_im(a,k)`` and ``q_im = h_re(a,i) h_im(a,k) - h_im(a,i) h_re(a,k)``. Each antenna's term is shifted before the sum. clamp24 limits to [-2^23, 2^23 - 1]. This is the whitened Gram matrix ``H^H W H`` with 8 fraction bits.

The entry goes to word ``{half, e}`` of ``u_gram``, real part in bits ``[23:0]``, imaginary in ``[47:24]``, zero above. The former alternates halves, starting with half 0 after reset, and writes a half only when the lanes have finished with it.

Hypotheses
----------

The search uses the dual codebook of eight cross-polarized ports: four ports per polarization with a DFT beam, and a co-phase between the polarizations. Beam m (0 to 31) is ``v_m(i) = exp(j 2 pi m i / 32)`` for i = 0 to 3. The 48 hypotheses are:

- h = 0 to 31: rank 1, beam m = h, precoder ``[v_m; phi v_m]`` with co-phase ``phi = j^n``, n = 0 to 3,
- h = 32 to 47: rank 2, beams m = 2(h - 32) and m' = (m + 8) mod 32, precoder ``[v_m, v_m'; phi v_m, -phi v_m']`` with ``phi = j^n``, n = 0 or 1.

With the Gram matrix split into 4x4 blocks ``[[A, B], [B^H, D]]``, beam m gives ``S_m = v^H A v + v^H D v`` and ``C_m = v^H B v``. The powers are ``P(n) = S_m + 2 Re(j^n C_m)`` for rank 1, and ``P1(n) = S_m + 2 Re(j^n C_m)`` and ``P2(n) = S_m' - 2 Re(j^n C_m')`` for the two layers of rank 2. Beams m and m+8 are orthogonal, so the two layers do not share power.

Lane
----

Lane l evaluates hypothesis ``h = pass * LANES + l`` in each pass. It has two weight paths, one for beam m and one for beam m' (rank 2 only). Because ``m' = m + 8``, the weight of the second path is the first path's turned by ``j^d`` with ``d = (k mod 4) - (i mod 4)``, exactly in the rounded table too, so the second path takes the first path's product, turns it by quarters before the shift and keeps its own accumulators. These are gated off in rank-1 passes. The complex product uses three real 24x12 multiplies. Each forms its partial-product rows and reduces them to a sum and a carry word in one register stage, merges those in a second and adds them in a third. Wide adds, the accumulators included, are split into carry-select chunks of 11 to 14 bits. The former's products are built the same way, and its antenna sum is kept as a sum and a carry word and resolved in two stages.

For entry (i, k) the weight is ``u = w(t)`` with ``t = m * ((k mod 4) - (i mod 4)) mod 32``, from the table ``w(t) = (round(2047 cos(2 pi t / 32)), round(2047 sin(2 pi t / 32)))`` of 12-bit values. The product ``p = (G * u) >> 11`` (complex product, each part shifted) is added into one of two 36-bit accumulators:

- i = k: ``S += p_re``,
- i < k, both in 0 to 3 or both in 4 to 7: ``S += 2 p_re``,
- i in 0 to 3 and k in 4 to 7: ``C += p`` (complex).

After the 36 entries the lane forms the powers of its co-phases and their log metrics. ``L(x)`` is 0 for ``x <= 0``; otherwise, with b the position of the leading one of x, ``L(x) = 16 b + f`` where f is the four bits below the leading one (padded with zeros for b < 4). The metric of a co-phase is, with ``O = CQI_OFFSET``:

- rank 1: ``M(n) = L(P(n)) - O``,
- rank 2: ``M(n) = L(P1(n)) + L(P2(n)) - 2 O - 32`` for n = 0, 1, and ``M(2) = M(3) = 0``, which the selector does not use.

M is roughly 16 log2 of the signal-to-interference ratio per layer (the 32 charges the power split between two layers). A pass is 40 cycles: 36 entries and 4 cycles in which the lane pipeline drains into its result registers, so passes follow each other without a gap. A subband takes ``48 / LANES`` passes.

Selector
--------

The selector takes the four metrics of every lane after each pass, lane 0 first. For hypothesis h of process p it adds them into word ``{p, h}`` of ``u_rpt`` (co-phase n in bits ``[16n+15:16n]``, 16-bit signed). On the first subband of a search it writes them without reading. Each sum is clamped to [-32768, 32767] as it is written. It keeps the subband's best (h, n), the largest metric with ties going to the lowest ``4h + n``, over n = 0 to 3 for rank 1 and n = 0, 1 for rank 2. After the subband it writes word ``{p, 48 + sb}``: best h in ``[5:0]``, n in ``[7:6]``, subband CQI in ``[11:8]``, best metric in ``[31:16]``, zero elsewhere.

On the last subband it keeps, in the same way, the best wideband sum W over the sums as they are written. Rank is 1 for h below 32 and 2 otherwise. The CQI is the number of k from 1 to 15 for which ``W >= T(k) * NUM_SB * rank``, and the subband CQI the number for which ``M >= T(k) * rank``, with the rank of that subband's best hypothesis, with the thresholds

``T = -36, -25, -12, 1, 13, 23, 31, 43, 55, 62, 75, 87, 99, 112, 121``

which are 16 log2 of the usual signal-to-interference ratios at which CQI 1 to 15 reach a 10% block error rate. The result ``(p, h, n, rank, CQI, W)`` goes to the arbiter, as a level held until taken. A further result waits until the previous one has been taken. The CQIs take one threshold per cycle. The co-phases 2 and 3 of a rank-2 hypothesis are added as zero, so those fields of its sums stay zero.

The log metric is at most 16 * 34 + 15 = 559, so a metric lies between -1023 and 559 for rank 1 and between -2078 and 1086 for rank 2. Over 16 subbands the rank-1 sums stay within -16368 and 8944, and a rank-2 sum can fall to -33248 when ``CQI_OFFSET`` is above 1008. Only the last addition of such a sum can leave the 16-bit range. The clamp then holds it at -32768, below every rank-1 sum, so it is never chosen. The CQI limits ``T(k) * NUM_SB * rank`` lie between -1152 and 3872.

Arbiter
-------

Each process is in one of these states:

==============  ===============================================================
State           Meaning
==============  ===============================================================
collecting      waiting for a complete CSI-RS and a complete CSI-IM occasion
ready           both complete, deadline set, not started
searching       its subbands are being issued
suspended       preempted at a subband boundary
waiting         all subbands issued, result not yet received
reporting       result received, reports being composed
==============  ===============================================================

The arbiter records the subframe count at each occasion taken by the process, the later one overriding. When the second of the two occasions completes, the process becomes ready with the deadline ``recorded count + DELAY`` (16 bits, compared as the sign of the difference). The recorded count also goes into word 0 of its reports. Its aperiodic flag is set by a request to ``APERIODIC``.

The arbiter issues one subband command at a time to the former. For each command it chooses the process:

- the process being searched continues, unless it has no aperiodic flag and a ready or suspended process has one, in which case it is suspended and that process is taken,
- with no process being searched, it takes the first of the ready and suspended processes in this order: aperiodic flag set first, then the earlier deadline, then the lower index.

A search issues subbands 0 to ``NUM_SB - 1`` in order, and a suspended process resumes at its next subband. The command carries the first and last flags. The arbiter may issue the next process's first subband while the previous process is waiting.

On the selector's result the arbiter composes the periodic report and places it in its report slot. If the aperiodic flag is set it then composes the aperiodic report, reading the subband words of ``u_rpt`` for word 1, clears the flag, and places it in the slot when the first report has gone. Afterwards it releases the process to collecting.

Stall
-----

The stall holds every register of the stalled units, and every access that they make to a memory, in the same cycle. It is decoded in one level of logic from registered state:

``stall = slot_full and (fill + slot_len > 2)``

where ``slot_full`` and ``slot_len`` are the arbiter's report slot and ``fill`` is the report output stage's fill level of the cycle before. So the search stops only while a finished report cannot move into the output stage, and the selector can never deliver a second result that has nowhere to go.

The source registers are copied once per region (front end, former, broadcast, selector, each lane, and the receivers in the extractor and the arbiter) by ``csi_stall_decode``, which decodes the stall next to its region's clock gates. The slot copies load the same next-state values as the arbiter's slot registers. The fill copy loads the output stage's fill register, so it is one cycle late. This keeps the raw ``rpt_tready``, which must load the output stage inside its 517 ps, off the wires across the die. A stale fill level can only delay the stall by one cycle, or hold it one cycle longer, in every region alike. In that cycle the slot is full, so the selector cannot hand over a result and nothing is lost. Each region also holds a registered copy of the ``clk`` reset. Its clock gates are enabled by ``run = not stall or reset``, so a reset always reaches the stalled units, and its memory enables are dropped in a stalled cycle and during reset.

Clock gates (``csi_clock_gate`` on ``ICGx1_ASAP7_75t_L``) hold the stalled registers, 8 to 64 flops each, with ``scan_en`` on their test enable. A memory wrapper keeps its last read word until the next read, so a read issued before a stall is captured in the first cycle after it.

Rules at the edge of the stalled units:

- A valid or a one-cycle event that leaves the stalled units is taken only in a cycle without a stall, by the receiver's own stall copy. Each such signal is a registered level inside the stalled unit, so during a stall it stays as it was.
- A command into the stalled units is a level held until the stalled unit takes it in a cycle without a stall.
- The extractor pops the FIFO head only in a cycle without a stall.
- The arbiter and the ring read ``u_rpt`` and the ring reads ``u_cov`` only in cycles without a stall, and no stall source depends on such a read finishing.

Memories
--------

==========  ==================  ==========================================================  ===============================
Instance    Macro               Contents                                                    Users, by priority
==========  ==================  ==========================================================  ===============================
u_est_lo    fakeram_256x128     estimates of ports 15 to 18, ``{p, sb, a}``                 estimator, former
u_est_hi    fakeram_256x128     estimates of ports 19 to 22, ``{p, sb, a}``                 estimator, former
u_cov       fakeram_256x128     covariance sums, ``{p, sb, w}``                             covariance, former, ring
u_rpt       fakeram_256x64      wideband sums ``{p, h}``, subband results ``{p, 48+sb}``    selector, arbiter, ring
u_gram      fakeregfile_128x64  Gram matrix, ``{half, e}``                                  former writes, broadcast reads
==========  ==================  ==========================================================  ===============================

Each wrapper owns the macro's enables. A user raises a request with its address, write flag and data. The wrapper grants the highest-priority request in the same cycle, drops all enables during a stall for stalled users and during reset, and grants an unstalled user only in a cycle without a stall. Read data appears in the cycle after the grant and stays until the next read. The macro models of the project write without merging old data and keep their output when not enabled.

Search timing
-------------

A pass is 40 cycles and a subband ``40 * 48 / LANES`` cycles: 320 at six lanes, 480 at four and 240 at eight. The former needs about 160 cycles for a subband, so it stays ahead of the lanes and the broadcast starts the next subband's first pass right after the last pass of the one before. The pipeline fill and the selector's last additions add a fixed number of cycles per search, well under 30 per subband. The testbench measures the cycles per subband at the ports in a sustained workload and prints ``FIGURE subband_search_cycles N``.

Clocks and timing
-----------------

=============  ==========  ===========  ======  ===================================
Clock          Port        Period       Mode    Notes
=============  ==========  ===========  ======  ===================================
clk            clk         904.22 ps    func    1105.92 MHz, 36 times 30.72 Msps
ring_clk       ring_clk    8138 ps      func    122.88 MHz, asynchronous to clk
scan_clk       clk         10 ns        shift   tester clock
scan_ring_clk  ring_clk    10 ns        shift   tester clock
=============  ==========  ===========  ======  ===================================

Timing is closed at SS (0.63 V, 100 C) with 5% on-chip variation, early and late, and 10% on the SRAM macros, which have typical views only. Hold is met at FF. Uncertainty is 27 ps for setup and 8 ps for hold. Port budgets count from the mean clock arrival at the registers:

==============  =====  ===================  =========================================
Interface       Edge   Budget               Left inside at 904 ps
==============  =====  ===================  =========================================
Element input   west   410 ps in and out    about 467 ps to the first register
LLR             west,  450 ps in and out    about 427 ps for each outer leg
                east
Report          south  360 ps in and out    517 ps, including ``rpt_tready`` to the stage load
Ring            north  3.26 ns each way     4.85 ns
Scan            north  20% of 10 ns
==============  =====  ===================  =========================================

Each crossing between ``clk`` and ``ring_clk`` and each asynchronous input is bounded by ``set_max_delay -ignore_clock_latency`` of 0.9 ns with ``set_false_path -hold`` on the same paths.

The ``func`` mode holds ``scan_en`` at 0 by case analysis. The ``shift`` mode leaves it free, so shift, capture and the transition of ``scan_en`` itself are all timed at the tester clock from the scan port budget. In that mode the two clocks are one tester clock, and the paths from the ring node into the register bank are ordinary paths with a hold check.

Clock tree
----------

``clk`` reaches 17,941 flops, 351 clock gates and the six clock pins of the five memories. Every stalled unit's register sits behind a clock gate (``ICGx1``) of 8 to 64 flops whose enable holds the region's ``run``, so the tree has two levels: a root tree to the gates and the free-running registers, and a subtree behind each gate. The gates must sit early in the root tree, so that the enable path from the stall copies has the whole cycle less the gate's own lead on the registers. ``ring_clk`` reaches 236 flops in the ring node and its synchronizers. Its tree is only a few levels deep, so delay buffers at its root bring its mean arrival up to that of the register bank's ``clk`` flops. Without them the ring node would be clocked about 250 ps ahead of the register bank, which is a hold miss on every capture path between the two in scan.

The tree uses LVT ``BUFx12`` buffers and runs on M5 to M7. M5 has about 19 ohm/um, against the 51 ohm/um that a generic clock wire estimate assumes, so the tree is sized for M5. The gates are clustered in fours within 30 um, so that each buffer of the root tree feeds gates that lie close together. The memories are clocked from the register tree: each memory clock pin has a buffer of its own, a sibling of the leaf buffer of the nearest register, so its clock arrives with the registers that drive its inputs without loading their leaf. On a tree of their own the memories would be clocked well ahead of those registers, and the 50 ps hold time of the memory inputs would need many more delay buffers. Branches whose registers all lie outside the bulk of the arrivals are trimmed after the build, the early ones by a delay buffer and the late ones by the low-threshold flavour, which SLVT's share of 28% allows for. The nets of the tree above its leaves double their spacing on M5 to M7, where the tree's wires run.

The block's targets, measured at the registers and memory clock pins at SS, are an insertion delay of at most 400 ps, which keeps the block's clock close to the modem top's, and a skew of at most 60 ps, which bounds the hold repair at FF (release 1.0 was held to 450 ps and 120 ps). Scan chains are stitched after the tree is built, with the flops of one leaf clock net next to each other and the leaf nets in the order of a walk of the tree, because a step between two leaf nets with a different latency can need a hold buffer, while a step within one net does not, and a step between two leaves of one buffer sees little skew and little derated clock path.

Resets
------

``rst_n`` and ``ring_rst_n`` each enter through a two-flop reset synchronizer and reset their domain synchronously, because no ASAP7 scan flop has an asynchronous reset. Only control state is reset. Datapath registers, memories and the LLR stages are not.

A ``clk`` reset sets a sticky flag that crosses to the ring node through a synchronizer. While it is set the register bank acts on no request. The ring node ends any outstanding access with error code 2 and returns its request to idle, then acknowledges the flag. The flag clears when the acknowledgement has crossed back and the reset has ended. The ring node drops its acknowledgement once it sees the flag low.

The report output stage keeps a mark that its head word is the second word of a report whose first word has been taken. A ``clk`` reset clears the stage except for a marked word, which stays on offer until taken. ``rpt_tvalid`` is otherwise low during the reset. The ``ring_clk`` reset is also synchronized into the ``clk`` domain, and while both resets are asserted the output stage and its mark are cleared without condition. At power-up both resets are asserted together, so the stage starts empty.

After a ``ring_clk`` reset the ring node waits for ``ring_in_valid`` low before it forwards or decodes. It loads that condition from the last cycle of the reset, so a frame can start in the first ring cycle after it.

Only three states of the register bank's access sequence wait: idle for a request, the window state for the memory grant, and the done state for the request to fall. The window state returns to idle without an acknowledgement when the request falls. Every other state lasts one cycle, so an access that is not waiting for a grant finishes, raises its acknowledgement at most six ``clk`` cycles after the request falls, and drops it once the bank sees the request low. The ring node raises a new request only while its synchronized acknowledgement is low, and after a reset of N ring cycles it first samples that acknowledgement N + 1 ring cycles after its request fell. A ring reset must therefore last at least eight ``clk`` cycles, so that the acknowledgement of an access cut by the reset has risen before that sample and is waited out rather than taken by the new access. Both sides then end idle.

Floorplan
---------

The outline is a 2:1 rectangle, long east to west, sized for 52% utilization at the floorplan, and fixed so that an RTL change moves no pin. The die is 305.892 by 152.946 um. With core margins of 2.16 um north and south and 4.32 um east and west, the core is 297.252 by 148.626 um (44,180 um2), and its rows cover 297.216 by 148.5 um. Synthesis of the frozen RTL at four lanes gives 22,976 um2 of cells and memories (5,197 um2 of it the five memories), 52.0% of the core. The front end holds 54% of the cell area. From west to east the die holds the front end (extractor, estimator, covariance accumulator, former), a wall of the three 256x128 macros, the Gram memory, the lane field, and the selector and report unit with ``u_rpt``. The 256x128 macros (16.72 by 84 um) stand flush with the south edge of the core and leave a band of 64 um along the north edge for the ring node, the register bank, part of the former and the routing that crosses the macro wall. The wall starts where the front end's share of the width left by the memories and their channels ends, 118 um from the west edge of the core. Macros are placed in R0 or MY only, with their pin edge (M4) facing the unit that uses them most and a channel of at least 10 um at every pin edge. ``u_gram`` stands at mid-height at the west end of the lane field with its pins facing east. Half the lanes lie north of the LLR corridor and half south, with the broadcast stages between them. ``u_rpt`` stands flush with the south edge at the east end.

The LLR corridor is a band of about 40 um at mid-height, with the LLR pins on both edges inside it. The first stage is fenced within 15 um of the west edge and the second within 15 um of the east edge, so the middle leg of about 205 um has a whole cycle. Over the macros only M6 runs east to west, so the middle leg runs on M6 with M7 for jogs only. Only the two fences are closed to other cells.

Signals use M1 to M7. The power grid has M1 and M2 followpins, M5 straps that also reach the macros' M4 pins, and a mesh on M8 and M9 joined to M5 by stacked vias. The block's supply pins are the M9 straps. The static drop must stay within 3% of the supply per rail, which is 21 mV, at 3.0 mW for each 256x128 macro, 1.5 mW for each other macro and the cell power of the workload.

Flops and clock buffers are LVT. SLVT is used by timing repair only, for at most 28% of the cells. Scan replaces every flop by an SDFH cell and stitches eight chains, balanced to within one flop and ordered by placement. The ring-domain flops join one chain behind a lockup latch, and no chain ends on a synchronizer's first stage.

RTL freeze
----------

The RTL is frozen at commit ``451a0dd``. It mends six defects of the RTL of ``0732cec`` that were shown at the block's ports: the first ring cycle after a ring reset, short symbols at full input rate, held occasions that cannot complete or outlive a reconfiguration, geometry writes while an occasion is held, wrapping wideband sums, and a ring reset during a waiting window read. Each has a bench step that fails on ``0732cec`` (``make frozen-bench``). A later change to ``rtl/`` needs a reason from a report, a review or a failing test, named in its commit.
