Clock tree by plan
==================

Release 1.0's tree was the tree builder's stock result with hand patches: 112.1 ps of ``clk`` skew at SS after routing, insertion from 313.3 to 425.4 ps, and 6,792 hold buffers after the tree. This record judges a planned tree (doc/flow.rst, Clock tree) on the tree's own database, before any route.

Where the stock tree's skew comes from
--------------------------------------

The builder splits ``clk`` into a tree for the 351 clock gates (its log calls them macros) and one for the 4,002 ungated registers, builds a subtree under each gate, and then balances the two sides with delay buffers. Its log for the gate tree::

  [INFO CTS-0011]  Clock net "clk" for macros has 351 sinks.
  [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.
  [INFO CTS-0101]  Average sink wire length 240.49 um
  [INFO CTS-0036]  inserted 55 delay buffers

With clusters up to 168 um across, one buffer drove gates far apart, and the gates' clock pins were reached between 233.8 and 372.7 ps at SS. Below the gates, the delay from a gate's clock pin to its registers was 72 to 155 ps. It is longest for the few gates whose registers are spread over 90 um or more (the estimator's read and word-pair registers of port pair 2, the covariance accumulator's first word), which the builder then clocks early.

Trials
------

Each trial built the tree alone from the repaired placement of ``a1feabc`` (``3_6_place_repair_timing.odb``), in a scratch session with the SS views, the memory clock pins off the tree as in the flow, and the clock wires estimated on M5. Arrivals are at the 17,941 ``clk`` registers at SS with placement parasitics, without hold repair and without the memory pins, so they read higher than the routed figures: the stock tree reads 134.3 ps of skew here against release 1.0's 112.1 ps after routing.

====  =============================================================  ==================  ========  =======  ===================
Run   Tree builder arguments beyond the stock ones                   Insertion (ps)      Skew      Std.     Gate clock pins
====  =============================================================  ==================  ========  =======  ===================
A     none (release 1.0)                                             323.5 to 457.8      134.3     16.4     233.8 to 372.7
C     ``-balance_levels``                                            323.5 to 457.8      134.3     16.4     same as A
D     buffers ``BUFx4f``, ``BUFx6f``, ``BUFx8``, ``BUFx12``          346.6 to 449.1      102.5     18.6     234.6 to 361.7
B     gate clusters of 8 within 40 um                                313.1 to 419.9      106.8     18.7     210.9 to 330.4
E     B, and register clusters of 16 within 30 um                    313.1 to 419.9      106.8     17.9     210.9 to 330.4
H     B with the buffers of D                                        329.5 to 445.3      115.8     21.7     214.9 to 353.1
G     gate clusters of 16 within 60 um                               354.8 to 500.8      146.0     27.6     229.1 to 397.3
F     gate clusters of 4 within 30 um                                356.1 to 420.9      64.8      11.2     233.8 to 339.5
F2    gate clusters of 4 within 20 um                                359.3 to 430.9      71.6      11.8     238.2 to 340.0
F3    gate clusters of 2 within 30 um                                339.5 to 436.0      96.5      16.9     259.0 to 361.2
F4    F, and register clusters of 12 within 30 um                    344.7 to 420.9      76.2      11.3     233.8 to 339.5
F5    F with buffers ``BUFx6f``, ``BUFx8``, ``BUFx12``               358.3 to 441.6      83.3      16.2     235.5 to 362.6
====  =============================================================  ==================  ========  =======  ===================

Small gate clusters within 30 um (F) halve the skew. Smaller or larger clusters, smaller leaf clusters for the ungated registers and finer buffer sizes each made it worse, and ``-balance_levels`` changed nothing. F is the plan's gate tree (``CTS_ARGS`` in flow/backend.mk).

The tree in the flow
--------------------

``make cts`` from the same placement, first with F, the rule and the scan chains stitched along the tree (commit ``63eb87c``), then with the memory clock buffers and the trim of flow/clock_trim.tcl added (the next commit, run in a copy of the build folder). The arrivals are those of ``make clock-report`` on the repaired database with its placement parasitics, and the hold buffers are counted by ``make hold-buffers`` (flow/hold_buffers.tcl), by the kind of pin at the end of each buffer chain and by what drives the chain.

==================================  ======================  ======================  ======================
Item                                Release 1.0 flow        Tree F                  Tree F with trim
==================================  ======================  ======================  ======================
``clk`` insertion at SS             319.2 to 453.9 ps       335.8 to 423.3 ps       358.5 to 408.5 ps
``clk`` skew at SS                  134.7 ps                87.5 ps                 50.0 ps
``clk`` insertion at FF             not read                not read                213.2 to 258.3 ps
``clk`` skew at FF                  not read                not read                45.1 ps
``ring_clk`` at SS                  --                      378.4 to 386.2 ps       379.8 to 390.2 ps
Trim                                --                      --                      96 delay buffers, 87
                                                                                    cells of 10 branches
                                                                                    to low threshold
Hold endpoints after the tree       2,725                   1,626                   1,461
Hold buffers after the tree         6,792                   4,527                   3,638
  feeding scan inputs               1,954                   190                     181
  feeding data inputs               941                     811                     689
  feeding other logic inputs        3,807                   3,160                   2,555
  feeding memory inputs             399                     383                     226
  behind input ports                1,157                   1,158                   1,153
==================================  ======================  ======================  ======================

The release 1.0 column was read on the ``4_cts.odb`` of the clean rebuild (runs/rebuild_clean.rst), which has the same figures as the release's tree, by the same estimate over the registers alone. A buffer that feeds pins of several kinds counts under each. The rule's count (955 tree nets) was read on tree F's database, where the rule was still set at the end of the tree step, and ``make clock-rule`` passed there; the rule is now set ahead of the global route (flow/route_layers.tcl), where the same 955 nets take it (FLW-0934).

Walking the tree for the scan order took the hold buffers on scan inputs from 1,954 to 190, and the gate clusters the rest of the drop. Both orders were stitched on tree F's trial database (the release 1.0 script and the new one, scratch sessions): each has 2,789 changes of clock net along the eight chains, but the tree walk makes 1,878 of them between two leaves of the same buffer or gate, against 336 in the order by height, for 79.0 mm of chain against 72.4 mm (+9%). The 1,158 behind the input ports did not move: they come from the derates on the tree against a minimum input delay of 0 at the mean arrival, which no balance removes.

Tree F's skew was above the target of 60 ps. Its ends were three gates whose registers are all early (u_chest read and word-pair of port pair 2 from 335.8 ps, u_former ``term_im`` at 352 ps), the register leaf that also carries ``u_gram``'s two clock pins of 25 fF each (408 to 423.3 ps), and nine gated branches of ``u_lane[2]`` and the accumulator's fourth part at 414 to 419.5 ps. ``make clock-rule`` passed on tree F's database (955 tree nets, none without the rule), and ``make clock-rule-fails`` read one net without it and failed as it must.

Trim
----

Two changes take those ends in. Each memory clock pin gets a ``BUFx12`` of its own beside the nearest register's leaf buffer, so no register leaf carries a memory pin. flow/clock_trim.tcl then delays branches whose registers are all early and moves branches whose registers are all late to the low-threshold flavour (doc/flow.rst, Clock tree). A first form of the trim moved late gates one level up the tree instead. In a scratch trial it left the skew at 77.0 ps, because the moved gates' load on the upper nets made the register leaf beside ``u_gram`` later still (433.1 ps), so the trim keeps every load where it is. With the trim the skew at SS is 50.0 ps and the hold buffers after the tree 3,638, 54% of release 1.0's. The latest sinks are at 408.5 ps in this estimate, against the target of 400 ps after routing. The stock tree read 453.9 ps here and 425.4 ps after routing and extraction, so the estimate runs high, but by how much for this tree is known only after its route.

The delay buffers come in chains of up to four ``BUFx2`` on about 22 branches: each round adds one where a branch is still early, and the rounds stop at four. A larger delay cell for the first step would take fewer cells; this has not been tried.

Global route of tree F
----------------------

Tree F's database (``63eb87c``) went through the global route with the rule set ahead of it by flow/route_layers.tcl (``b4523d2``). The first attempt, with the rule set in the tree step and naming M5 to M7 only, crashed in the global router's parasitics estimate (signal 11 in ``est::MakeWireParasitics::layerRC``), so the rule now names every routing layer. Overflow 0, wirelength 1,125,153 um (release 1.0: 1,118,605), setup after the stage's repair +0.1 ps on the global route's estimate. The repair found 515 hold endpoints and added 1,132 hold buffers (release 1.0: 613 and 474), most of them on ``u_former/sum_im``, whose gates tree F clocks early. That makes 5,659 for the tree and the global route together, over the target of 5,400. ``make clock-rule`` passed on the global route's database (955 tree nets, none without the rule).

Global route of tree F with the trim
------------------------------------

``make grt`` at ``b4523d2`` in the copy of the build folder, three threads beside the detailed route of tree F (1 h 0 min). Overflow 0, wirelength 1,115,927 um, setup after the repair +1.4 ps on the global route's estimate. The repair found 421 hold endpoints and added 597 hold buffers, so the tree and the global route hold 4,235 together, against 7,266 in release 1.0 and the target of 5,400 for the tree, the global route and the ECO round. By the kind of pin fed: 262 scan inputs, 769 data inputs, 2,996 other logic inputs, 226 memory inputs. 1,198 of them sit behind input ports. ``make clock-rule`` passed (1,048 tree nets with the trim's delay buffers, none without the rule). The chain check (``scripts/scan_chains.py`` on this database) passed: eight chains of 2,272 to 2,273 flops, the 236 ``ring_clk`` flops in chain 5 behind two lockup latches, 7.2 to 12.9 mm of chain each.

=================================  ==============  ==============  ==============
Hold buffers                       Release 1.0     Tree F          Tree F, trim
=================================  ==============  ==============  ==============
after the tree                     6,792           4,527           3,638
added at the global route          474             1,132           597
together                           7,266           5,659           4,235
=================================  ==============  ==============  ==============

Clock slew at TT
----------------

The sign-off's clock slew limit is 60 ps at TT, and release 1.1's target 54 ps. On the trimmed tree's global route database (placement parasitics, TT views, a scratch session) the worst clock pin slew is 97.1 ps, at ``u_chest/g_read[2].value[37]``, and 8 pins are over 54 ps. They are registers of the two estimator gates whose registers spread over 90 um or more. The builder clusters the sinks of a gate's subtree by the buffer's load limit alone: ``-sink_clustering_max_diameter`` and ``-sink_buffer_max_cap_derate`` (0.5 and 0.3 tried, tree F in the trial harness) left the subtrees, the skew and the worst slew (89.3 ps before repair) exactly as they were. Release 1.0 met the limit there with a hand-placed buffer in its ECO round (78.1 ps before it). A step after the build that splits a leaf net whose sinks lie far from its driver was the next change (below).

Leaf split
----------

On the trimmed tree's database (TT views, placement parasitics with the clock wires at M5, a scratch session) both offending leaves hang under the estimator's gates of ``g_read[2]`` and ``g_word_pair[2]``: each leaf buffer sits at x = 203 um beside three of its registers (x = 219 to 222 um), and four more lie at x = 107 to 110 um, 95 to 101 um away, beside the buffers of the same gate's other branch. Over all 2,056 leaf nets that drive registers, the farthest clock pin lies within 62 um of its buffer except on those two (101.5 and 97.1 um).

``flow/leaf_split.tcl`` (doc/flow.rst, Clock tree) splits a leaf whose farthest register lies more than 70 um from its buffer. The far group gets a ``BUFx12`` at its centre, driven from the net at the same level of the same gate's subtree whose buffers lie nearest (here ``clknet_1_0_0`` of each gate, the net of the other branch). Applied to the trimmed tree's database in the scratch session it took the worst register clock slew at TT from 97.1 ps to 39.2 ps (``u_former/write_data[38]``) and the pins over 54 ps from 8 to 0.

The tree step of ``make cts`` was then run with the split in place (the flow files of ``2f89422``, a copy of the build folder from the same placement, three threads, 29 min 23 s):

::

  [INFO FLW-0937] leaf clknet_2_2__leaf_u_chest\/g_word_pair\[2\].word_clk split: 4 of 7 registers up to 97.1 um away on clkbuf_2_2__f_u_chest\/g_word_pair\[2\].word_clk_split at (109.0, 21.0), driven from clknet_1_0_0_u_chest\/g_word_pair\[2\].word_clk
  [INFO FLW-0937] leaf clknet_2_2__leaf_u_chest\/g_read\[2\].read_clk split: 4 of 7 registers up to 101.5 um away on clkbuf_2_2__f_u_chest\/g_read\[2\].read_clk_split at (108.9, 22.1), driven from clknet_1_0_0_u_chest\/g_read\[2\].read_clk
  [INFO FLW-0938] 2 leaf nets split (registers more than 70.0 um from their buffer)
  [INFO FLW-0936] 98 delay buffers ahead of early branches, 87 cells of 10 late branches in the low-threshold flavour
  SS clk: 17947 sinks, insertion 358.5 to 409.5 ps (mean 383.7, limit 400), skew 51.0 ps (limit 60) FAIL
  FF clk: 17947 sinks, insertion 213.2 to 258.3 ps (mean 231.6, limit 400), skew 45.1 ps (limit 60) PASS

==================================  ==================  ==================
Tree database, placement estimate   Trimmed tree        Trimmed tree, split
==================================  ==================  ==================
Worst register clock slew at TT     97.1 ps             39.2 ps
Registers over 54 ps at TT          8                   0
``clk`` at SS                       358.5 to 408.5 ps   358.5 to 409.5 ps
``clk`` skew at SS / FF             50.0 / 45.1 ps      51.0 / 45.1 ps
Hold buffers after the tree         3,638               3,642
Setup after the tree's repair       +2.1 ps             +2.1 ps
Stall, broadcast (from, to)         --                  +71.3, +75.1, +334.9 ps
==================================  ==================  ==================

The hold buffers of the split tree by pin kind (``make hold-buffers``): 180 on scan inputs, 694 on data inputs, 2,554 on logic inputs, 226 on memory inputs; 1,154 behind input ports. The insertion estimate still reads up to 409.5 ps at SS against the target of 400 ps after routing, so the clock report fails on this estimate; the routed figure decides.

The stall and broadcast lines come from ``make report-paths`` on the tree's database. That script estimated the clock wires with the platform's default resistance before the route, not at M5 as the tree step does, and read setup at -33.2 ps where the flow's own repair read +2.1 ps; with the clock wires at M5 it reads +2.1 ps, and the script now does so (a routed database is timed from its SPEF, as before).

Trunk in the low-threshold flavour
----------------------------------

The latest registers of the split tree read 409.5 ps at SS in the estimate. Their clock passes the port's wire (28 ps to the first buffer's input), four levels of the gate tree (``clkbuf_0_clk`` to ``clkbuf_leaf_86_clk``, 30 to 40 ps each), the trim's delay buffers, the gate and three levels under it (``u_chest/g_word_pair[2]``, a scratch session on the tree's database). The skew is set by the trim's window, so the latest arrival is about the mean plus 26 ps, and the target of 400 ps needs the mean lower. The port drives two cells, ``clkbuf_0_clk`` (13,939 sinks) and the builder's delay buffer ``delaybuf_54_clk`` ahead of the register tree (4,009 sinks), and each of the next three levels holds cells whose sinks add up to all 17,948. Moving those levels to the low-threshold flavour in the scratch session gave:

==============================  ==================  ==========  ========
Levels below the port (cells)   ``clk`` at SS       Mean        Skew
==============================  ==================  ==========  ========
none                            358.5 to 409.5 ps   383.7 ps    51.0 ps
3 (9)                           342.2 to 392.3 ps   367.5 ps    50.1 ps
4 (15)                          337.1 to 387.1 ps   362.5 ps    50.0 ps
5                               328.8 to 382.2 ps   356.2 ps    53.5 ps
==============================  ==================  ==========  ========

A fifth level no longer moves every branch alike. ``flow/clock_trunk.tcl`` moves four levels, and checks at each that its cells reach every clock sink. The tree step of ``make cts`` with it (``4ef8ad8``, a copy of the build folder from the same placement, three threads, 29 min 23 s):

::

  [INFO FLW-0926] clock trunk: 15 cells of 4 levels in the low-threshold flavour (17947 clock sinks below them)
  [INFO FLW-0936] 98 delay buffers ahead of early branches, 87 cells of 10 late branches in the low-threshold flavour
  [INFO FLW-0932] 7 delay buffers on ring_clk: mean arrival 358.3 ps at the ring node, 351.1 ps at the register bank
  SS clk: 17947 sinks, insertion 337.1 to 387.1 ps (mean 362.5, limit 400), skew 50.0 ps (limit 60) PASS
  SS ring_clk: 236 sinks, insertion 355.9 to 366.4 ps (mean 359.6, limit 400), skew 10.5 ps (limit 60) PASS
  FF clk: 17947 sinks, insertion 207.4 to 251.9 ps (mean 225.4, limit 400), skew 44.5 ps (limit 60) PASS
  FF ring_clk: 236 sinks, insertion 209.1 to 216.2 ps (mean 212.5, limit 400), skew 7.1 ps (limit 60) PASS

==================================  ==================  ==================
Tree database, placement estimate   Split               Split and trunk
==================================  ==================  ==================
``clk`` at SS                       358.5 to 409.5 ps   337.1 to 387.1 ps
``clk`` skew at SS / FF             51.0 / 45.1 ps      50.0 / 44.5 ps
Worst register clock slew at TT     39.2 ps             39.2 ps
Hold buffers after the tree         3,642               3,726
Setup after the tree's repair       +2.1 ps             +2.1 ps
Stall, broadcast (from, to)         +71.3, +75.1,       +71.3, +75.2,
                                    +334.9 ps           +334.4 ps
==================================  ==================  ==================

The hold buffers by pin kind: 181 on scan inputs, 761 on data inputs, 2,568 on logic inputs, 229 on memory inputs; 1,155 behind input ports. The 84 more than on the split tree are mostly on data inputs; why the trunk's flavour adds them at FF was not traced.

Its global route (``make grt`` on that tree, three threads, 1 h 2 min 5 s; ``5_1_grt.log``):

::

  Total          6009183       1536919           25.58%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1115860 um
  [INFO RSZ-0032] Inserted 666 hold buffers.

Overflow 0, and the repair's last setup figure +0.03 ps on the global route's estimate (+1.4 ps on the trimmed tree's). ``make clock-rule`` passed (1,049 tree nets, none without the rule). ``make hold-buffers`` counts 4,392 hold buffers after the global route (4,235 on the trimmed tree): 292 on scan inputs, 889 on data inputs, 3,004 on logic inputs, 229 on memory inputs; 1,192 behind input ports. ``make report-paths`` (placement estimate): worst setup +2.5 ps, stall +70.0 ps, broadcast +75.2 and +334.3 ps.

Setup margin of the repairs
---------------------------

The trimmed tree's route read +8.4 ps of setup at SS on its extracted parasitics (runs/route_tree.rst), below release 1.1's target of +10 ps, where the repairs after the tree and at the global route had aimed at 0 ps (the flow's default ``SETUP_SLACK_MARGIN``). ``flow/backend.mk`` now sets it to 10 ps, for both repairs (``1825899``). The tree step with it (split tree with its trunk, a copy of the build folder from the same placement, three threads, 26 min 19 s):

==================================  ==================  ==================
Tree database, placement estimate   Setup margin 0      Setup margin 10 ps
==================================  ==================  ==================
Setup after the tree's repair       +2.1 ps             +11.6 ps
Instances resized for setup         84                  71
Hold buffers after the tree         3,726               3,725
``clk`` at SS                       337.1 to 387.1 ps   337.1 to 387.1 ps
SLVT share                          20.2%               20.2%
Stall, broadcast (from, to)         +71.3, +75.2,       +71.3, +75.2,
                                    +334.4 ps           +334.4 ps
==================================  ==================  ==================

``make report-paths`` on that database reads the worst setup as +11.2 ps. Few paths bound the setup after the tree, so the margin cost little.


Its global route (``make grt``, three threads) was stopped at the end of the session, about 1 h 15 min in, before its database was written. The global route's setup repair with the margin ended at +4.0 ps on its estimate (146 instances resized, 45 buffers inserted, one endpoint short of the margin), and the hold repair after it had inserted 958 buffers and still read -40.2 ps at its 580th step (``u_select/sel_wdata[41]``, a scan input), where the same tree without the margin needed 666 in all. So the margin at the global route costs hold buffers that the target of 5,400 may not allow; it is not judged yet, and the margin after the tree alone may be the better choice.
