Function mends of the frozen RTL
================================

Six defects of the RTL of ``0732cec`` were shown at the block's ports with legal input. Each is mended at its cause, and each has a bench step that fails on ``0732cec`` and passes on the mended RTL (commit ``451a0dd`` holds the last RTL change). The interface manual and the plan give the new rules.

.. list-table::
   :header-rows: 1

   * - Defect
     - Mend
     - Bench step
   * - The ring node loses the first ring cycle after its reset
     - ``armed`` takes ``~ring_in_valid`` of the reset's last cycle
     - ``reset_ring`` steps ``first_read`` and ``first_forward``
   * - A short symbol before a pilot symbol at full input rate loads an unfinished scrambling state
     - the Gold state's load waits for its preparation, with ``elem_tready`` low and the beat past the port held in the input register
     - ``short_symbols``
   * - An occasion that cannot complete, or that outlives a reconfiguration, blocks or mispairs its process
     - dropped when its second symbol ends without an element of the process, or when a disabled process holds it without a complete partner; process registers locked while an occasion is held
     - ``occasions`` parts 1 and 2
   * - ``N_RB`` is written while a disabled process owes a search
     - ``N_RB``, ``SB_SIZE`` and ``CQI_OFFSET`` refused (code 3) while any process is enabled or holds an occasion
     - ``occasions`` part 3
   * - Rank-2 wideband sums wrap, so a dead channel reports CQI 15
     - the 16-bit sums saturate
     - ``occasions`` parts 4 and 5
   * - A ring reset during a waiting window read hands its acknowledgement to the next access
     - the register bank leaves ``WINDOW`` when the request falls
     - ``reset_ring`` steps ``window_write`` and ``window_read``

Steps on the RTL of 0732cec
---------------------------

``make frozen-bench`` builds the bench of the head with the RTL of ``0732cec`` and runs each step alone. Its output at ``dd94be9``::

    test=reset_ring,step=first_read          caught
        BENCH FAIL 1035.226 ns: read of ID from the first ring cycle after a ring reset of 4 cycles answered 0 0000 0000 0000
    test=reset_ring,step=first_forward       caught
        BENCH FAIL 742.258 ns: frame for node 7 from the first ring cycle after a ring reset of 4 cycles was not forwarded
    test=reset_ring,step=window_write        caught
        BENCH FAIL 12361.008 ns: 0028 reads 0004 after its write of 005e was answered
    test=reset_ring,step=window_read         caught
        BENCH FAIL 11986.660 ns:  read of 0001 after a ring reset during a waiting window read answered 1 0204 0001 a19a
    test=short_symbols                       caught
        BENCH FAIL 2652.336 ns: process 0 report word 0 is 0001003a00016258 last 1, expected 00010043000176a8 last 1
    test=occasions,part=1                    caught
        BENCH FAIL 38946.128 ns: case lost_occasion, report words taken 0 0 0 0 of 1 0 0 0
    test=occasions,part=2                    caught
        BENCH FAIL 3678.376 ns: process 0 report word 0 is 000100c00003c6a8 last 1, expected 000100cd0004d6e8 last 1
    test=occasions,part=3                    caught
        BENCH FAIL 2791.820 ns: write of 0008 to 0001 answered with code 0, expected 3
    test=occasions,part=4                    caught
        BENCH FAIL 11519.672 ns: process 0 report word 0 is 00107f600001f208 last 1, expected 0010c0b000010000 last 1
    test=occasions,part=5                    caught
        BENCH FAIL 11519.672 ns: process 0 report word 0 is 00107e200001f208 last 1, expected 0010c01000010000 last 1
    frozen bench: every step caught a defect of 0732cec

``make frozen-bench-fails`` runs the same steps on the mended RTL, where all ten pass, and the check then fails (``frozen bench: FAIL, a step passed or did not finish on the RTL of rtl``), as it must.

In ``short_symbols`` the steps catch every short length before a pilot symbol (1, 2, 6, 12, 24, 40, 50 and 56 beats) and pass the long ones (66 and 90), in a copy of the testbench that logged every mismatch instead of stopping (not committed). The mend holds ``elem_tready`` low for 332 more cycles in that case than ``0732cec``, the sum of 58 minus the length over its short symbols, and never for symbols of ``12 * N_RB`` beats. Part 3 stops at the accepted ``N_RB`` write, so on ``0732cec`` it does not reach the mixed-geometry report, and part 4 ends the run on ``0732cec`` before part 5 when run together (each is run alone above).

Bench
-----

All twelve runs pass on the merged head (``scripts/run_bench.sh``, a flow run at 12 threads beside it): 36.9 s of CPU together, ``short_symbols`` 1.3 s and ``occasions`` 4.3 s of it. The case files of the seven earlier cases came out of the generator unchanged.

Not covered, and weaknesses
---------------------------

- No case cuts an occasion's symbols by a subframe start, in its second symbol with elements there or before it. The mend makes a subframe start end a cut symbol and write its marker, and the model follows that rule, but no bench step drives it.
- A disabled process whose occasion is in progress keeps its hold, and with it the locks on the geometry and its registers, until the next subframe start, if the element stream stops within a subframe.
- Entries of a dropped occasion still in the selected-element FIFO during a stall can write half-0 words after the geometry lock has lifted. The words of a dropped occasion reach no report while symbols are whole. A later occasion whose first pilot symbol is shorter than its second can read back an old half-0 word, as it could before with the words of completed occasions.
- The cases of the ``occasions`` run are checked by the generator with reports held at most 60 cycles a word, not 1,500.
- The element input registers now have a hold enable, so the element inputs pass a multiplexer (or a clock gate) before their first flop. Synthesis and timing of the mends were not read before the layout run; ``csi_select`` alone, synthesized and timed at SS without wires, lost 35.7 ps on its sums path (208.7 to 179.9 ps of slack), which is not its worst path.

Layout of the mended RTL
------------------------

``make route`` was started at ``451a0dd`` from an empty build folder, at 12 threads, with bench builds and CI running beside it. Its stages by the flow's logs (``make stage-times``)::

    3_3_place_gp                    1430           1351
    3_4_place_resized                260           1128
    3_5_place_dp                     295           1348
    3_6_place_repair_timing          222           1356
    4_1_cts                         1791           2642
    5_1_grt                         2302           4234
    Total                           6872           4234

The global route stage ended with no overflow, setup +0.1 ps at SS on its estimate (``u_cov_acc/g_proc[2].g_part[0].value[62]``), hold +10.0 ps at FF after 51 hold buffers, 4,290 hold buffers from the tree before them, and the ``clock_tree`` rule on 1,116 nets. Its clock balance read::

    [INFO FLW-0903] clock balance, before: 17964 clk sinks at 369.2 to 459.8 ps (mean 398.0), spread 90.7 ps
    [INFO FLW-0903] clock balance, round 3: 17964 clk sinks at 372.7 to 428.5 ps (mean 398.2), spread 55.8 ps
    [INFO FLW-0906] clock balance: 14 flavour swaps, 9 delay buffers kept, 0 cells moved above their buffer, 0 buffers so left without loads taken out

These are the global route's estimates. The clock report on the routed database decides the skew and insertion targets (the run at ``40eef4f`` read 303.8 to 364.6 ps there). The stages took 21 min longer than in that run, with the bench builds and CI beside them.

The detailed route started at 12:48 UTC and was stopped unfinished at 14:30, when the session's work was landed; no routed database of the mended RTL exists.
