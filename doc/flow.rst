Implementation flow
===================

``sanok_csi`` is built by OpenROAD-flow-scripts (ORFS) on the ASAP7 platform,
driven from the top-level Makefile. The block's own settings and scripts live in
``flow/`` and the constraints in ``constraints/``. ORFS runs underneath with
``flow/config.mk`` as its design configuration, and every stage writes its
database under ``build/sanok_csi/results/asap7/sanok_csi/base/``
(``1_synth.odb``, ``2_floorplan.odb``, ``3_3_place_gp.odb``,
``3_6_place_repair_timing.odb``, ``4_cts.odb``, ``5_1_grt.odb``,
``5_route.odb``, ``6_1_fill.odb``, ``6_final.odb`` and ``6_final.gds``).

Each stage's own inputs are summed into ``build/sanok_csi/sums/``, and a sum
file is rewritten only when the sum changes. A kept build folder under a fresh
checkout therefore redoes a stage when the content of its inputs changes, not
when their dates do. Stages from the clock tree on read the settings of
``flow/backend.mk`` as well, which the earlier stages never see.

Targets
-------

================================ ============================================================
Target                           Result
================================ ============================================================
``make synth``                   netlist at the SS corner, cell count in ``build/sanok_csi/synth_cells.txt``
``make floorplan``               outline, pins, scan swap, memories, fences, power grid
``make place``                   global and detailed placement, a setup repair on the legal placement (``3_6_place_repair_timing.odb``), then the flow checks and the stall and broadcast slack
``make cts``                     clock tree, memory clock pins on the register tree, scan stitching, repair at SS and FF
``make grt``                     global route with repair
``make route``                   detailed route and fill cells
``make eco``                     ECO round on the routed database (``6_1_fill.odb``)
``make finish``                  final report and ``6_final.odb``
``make gds``                     ``6_final.gds``
``make signoff``                 the flow to GDS, then ``signoff run signoff/sanok_csi.toml`` on ``SIGNOFF_CORES`` cores (12) with the own checks on the final database beside it (scan chains and shift, four-state, SLVT share, floorplan, clock report, clock slew and its failing case, clock rule and its failing case, stall and broadcast report)
``make views``                   hand-off views for the modem top
``make flow-ci``                 through global placement, then the flow checks, the floorplan check and ``signoff run --early``
``make early``                   ``signoff run signoff/sanok_csi.toml --early`` on ``PLACED``
``make check-floorplan``         floorplan targets on ``PLACED``, the outline against ``DIE_AREA`` and the synthesized area
``make check-floorplan-fails``   the floorplan check on a rotated memory, a square outline and too small a core, each of which must fail
``make image``                   placement picture of ``PLACED``, drawn by KLayout
``make unit-map``                placement picture of ``PLACED`` coloured by unit
``make route-picture``           the final report's drawing of the routed layout, scaled down by ImageMagick into ``ROUTE_PICTURE``
``make route-probe``             global route of ``PLACED`` ahead of the clock tree, with the LLR middle leg's layers
``make vt-share``                SLVT share of ``PLACED``, at most 28%
``make clock-report``            ``clk`` and ``ring_clk`` insertion and skew of ``PLACED`` at SS and FF, at most 400 and 60 ps
``make clock-slew``              clock slew at TT at the register and memory clock pins of a routed ``PLACED``, in both modes, at most 60 ps
``make clock-slew-fails``        the same check with a limit of 20 ps, which must fail
``make clock-rule``              the clock tree nets of ``PLACED`` without the ``clock_tree`` rule, none allowed
``make clock-rule-fails``        the same check on a copy with the rule taken off one net, which must fail
``make hold-buffers``            hold buffers of ``PLACED`` by the kind of pin that they feed and what drives them
================================ ============================================================

The RTL file list comes from ``design.json`` when it exists and otherwise from
``rtl/*.v``. It can be given as ``RTL_FILES``, and ``BUILD_DIR`` moves the build.
Each run uses ``NUM_CORES`` threads (8 by default). Results repeat exactly at a
fixed thread count, so the count is pinned. The memory models under
``sim/macros/`` are never synthesized, because the memories are black boxes
taken from the platform's LEF and Liberty views.

Synthesis
---------

Synthesis maps to the SS corner (``CORNER = WC``) with LVT cells first and SLVT
allowed. The adder map is empty and Yosys runs with ``-noabc`` ahead of the ORFS
ABC pass. ``DFFHQx4`` is barred on make's command line, because the platform
sets ``DONT_USE_CELLS`` itself and ``DFFHQx4`` has no scan twin.

Floorplan-stage timing repair is skipped (``REMOVE_ABC_BUFFERS = 1``), because
without wire loads it ran for many minutes to little effect.

Synthesis is hierarchical (``SYNTH_HIERARCHICAL = 1`` with a minimum keep size of
0). Every wrapper, synchronizer and region keeps its module, so Yosys can't merge
the stall copies that each region decodes for itself, and flop instance names
keep their module path (for example ``u_llr/stage1_data[0]``).

Floorplan
---------

The outline is the one derived in the Sanok-CSI plan, section Floorplan, set as
``DIE_AREA`` and ``CORE_AREA`` so that a change of the synthesized area moves
neither the die nor a pin. The core margin is 2.16 um at the north and south
edges and 4.32 um at the east and west edges, so the die is 2:1 as well and the
core edge lies on both the row grid and the M4 track grid.

================================ =========================================
Item                             Size
================================ =========================================
front end, west of the wall      its share of the cell area (55% at four lanes) of the width not taken by memories and channels
pin channel                      10 um at every memory pin edge
memory wall                      3 x (10 + 16.72) = 80.2 um wide, 84 um tall
north band above the wall        core height less 84 um (33 um at 117 um)
LLR corridor                     40 um, centred on the core height
LLR fences                       15 um deep at the west and east edges
================================ =========================================

The front end (extractor, estimator, covariance accumulator and former) holds 55% of the standard-cell area at four lanes, so the wall is placed where that share of the width left by the memories and their channels ends (``sanok::front_share``, reported as FLW-0924). A fixed fifth of the width, as first planned for a lane-dominated block, left the covariance accumulator split across the wall (runs/place_lanes4_first.rst).

The memories are found by the wrapper instance names ``u_est_lo``,
``u_est_hi``, ``u_cov``, ``u_gram`` and ``u_rpt``. The wall of the three
256x128 memories starts one pin channel east of the front end, flush with the
south edge of the core and with its pins facing west to the estimator,
accumulator and former. ``u_gram`` stands one halo east of ``u_cov``, centred
on the core height in MY, so its pins face the lane field to the east and its
pin register sits in the corridor's rows. ``u_rpt`` stands in the south-east
corner with its pins facing west to the selector and report unit. The rows are
cut 10 um beside every memory (``MACRO_ROWS_HALO_X``), which leaves each pin edge
a channel free of cells. Placement blockages are not used for this, because the
global placer counts every blockage inside each fence region and then diverges.

The LLR stage registers are found by name (``u_llr.stage1_*`` and
``u_llr.stage2_*``) and placed in two exclusive regions. The first spans the
corridor within 15 um of the west edge. The second spans the same rows within
15 um of the east edge, above ``u_rpt`` and its halo. No other cell may enter
them, while the broadcast registers may sit anywhere in the corridor's rows.

Pins
----

Every pin is placed by ``flow/pins.tcl`` in name order, evenly spread and on a
routing track, on M4 for the west and east edges and M5 for the north and south
edges.

========== ============================================== ==========================================
Edge       Ports                                          Span
========== ============================================== ==========================================
west       ``llr_in_*``                                   the corridor, 1 um in from each side
west       ``elem_*``                                     from 4 um above the core's south edge to 3 um below the corridor
east       ``llr_out_*``                                  the corridor, bit for bit level with ``llr_in_*``
south      ``rpt_*``                                      24 um ending 2 um west of ``u_rpt``'s pin channel
north      ``scan_*``                                     5% to 12% of the core width
north      ``clk``, ``rst_n``                             the middle of the edge
north      ``ring_*``                                     30 um over the west end of the memory wall
========== ============================================== ==========================================

Placement
---------

Global placement runs at a target density of 0.60 with the placer's
routability mode off. The cells already fill the core at the placer's uniform
density of 0.61, so the mode could pay for its cell inflation only by raising
the target density, to 0.89 in the first full pass. The estimator's sum
registers, which it did not inflate, were then packed to 0.8 to 1.0 of the
row area in the north-west corner, where the global route removed the
non-default rule from 11 clock root nets and the detailed route left 31% of
its violations. Without the mode the corner's utilization after the tree is
0.67 instead of 0.84, and the global route keeps every non-default rule.

Scan
----

``flow/scan.tcl`` runs after the floorplan is initialized and replaces every
``DFFHQN`` and ``DFFLQN`` flip-flop by the ``SDFH`` or ``SDFL`` flip-flop of the
same drive and threshold voltage. The instance keeps its name, and ``SE`` is tied
to ``scan_en``. Both kinds drive ``QN`` only, so the chains will invert. Until
the chains are stitched, ``SI`` shares the ``D`` net, which keeps the function
unchanged in either value of ``scan_en``. Any other register without a scan twin
stops the flow.

Clock tree
----------

The tree is planned level by level from the ``clk`` port to the registers, and
each choice is judged on the tree's database with ``make clock-report`` and
``make hold-buffers`` before any route (runs/tree_plan.rst).

================ ============================================================ ============================================
Level            Structure                                                    Reason
================ ============================================================ ============================================
root             ``clk`` on the north edge, one ``BUFx12`` root buffer        the port is mid-edge, above the memory wall
gate tree        H-tree of ``BUFx12`` over the 351 clock gates, in clusters   the stock clusters spanned up to 168 um, so
                 of up to four gates within 30 um, five levels                one buffer fed gates far apart
clock gates      ``ICGx1`` in ``csi_clock_gate``, placed by the global placer a gate serves 8 to 64 registers of one
                 beside its enable logic and among its registers              region and its enable comes from there
gated subtrees   one or two ``BUFx12`` under each gate, clustered by load     the gate's registers lie within 30 um for
                                                                              all but six gates
register tree    H-tree of ``BUFx12`` over the 4,002 ungated registers, leaf  the builder's defaults, six or seven levels
                 clusters of up to 20 within 50 um
balance          delay buffers inserted by the builder on the early side      the gated side is one gate and one or two
                                                                              levels deeper than the register tree
trunk            the top four levels below the port (both roots and the       ``flow/clock_trunk.tcl``: every register passes
                 builder's delay buffers beside them, 15 ``BUFx12``) in the   one cell of each level, so all arrivals move
                 low-threshold flavour                                        alike, about 21 ps earlier at SS
leaf split       a leaf whose farthest register lies more than 70 um from its ``flow/leaf_split.tcl``: the builder clusters
                 buffer is split, the far group on a ``BUFx12`` of its own,   a gate's sinks by load alone, and two leaves
                 driven from the same level of the same subtree               had registers 95 um away (97 ps of slew at TT)
trim             ``BUFx2`` ahead of branches whose registers are all early,   ``flow/clock_trim.tcl``, see below
                 the low-threshold flavour for branches whose registers are
                 all late
memories         each of the six memory clock pins gets its own ``BUFx12``, a left on the net they get a tree of their
                 sibling of the nearest register's leaf buffer                own, clocked ahead of their registers, and
                                                                              on a register leaf a pin of 25 fF made that
                                                                              leaf the latest
``ring_clk``     its own three-level tree, delayed at the root by ``BUFx12``  in scan both ports carry the tester clock
                 buffers to the register bank's mean arrival                  across the ring handshake
lockup latches   ``DLLx1`` on the launching flop's leaf net, beside that flop the leaf keeps its length and slew
balance at the   flavour swaps, ``BUFx2`` delay buffers and late cells moved  ``flow/clock_balance.tcl``: the global
global route     above their buffer, on the global route's estimate, before   route's estimate foretells the routed
                 that stage's repairs                                         arrivals, the placement estimate doesn't
================ ============================================================ ============================================

Clock wires run on M5 to M7, and the tree is built for that:
``flow/cts_pre.tcl`` sets the clock wire estimate to M5 in place of the
platform's default, which has about 2.7 times the resistance. Ahead of the
global route, ``flow/route_layers.tcl`` puts every net of the tree above its
leaves (955 nets, FLW-0934) on the ``clock_tree`` rule, which doubles the
spacing on M5 to M7 and keeps the kit's width and spacing on the other
layers. The builder's own rules double it on every layer, and at M1 to M3
that extra spacing meets little but the pin vias of the tree's cells beside
the supply rails, where the detailed router set its markers. The rule names
every routing layer, because a rule without some layers crashed the global
router's parasitics estimate. The ECO round reads the same script, so its new
clock nets get the rule too. ``make clock-rule`` counts the tree nets without
the rule, and ``make clock-rule-fails`` shows that it fails on a database with
the rule taken off one net. The leaf nets keep the kit's rules.

The skew that the builder leaves comes from the gated subtrees. The delay
from a gate's clock pin to its registers is 73 to 154 ps in the placement
estimate at SS. Six gates, which hold the estimator's read and word-pair
registers of one port pair and the covariance accumulator's first word, have
registers spread over 90 to 140 um, and the builder balances their slow
subtrees by clocking the gates early, by more than it should. Some branches
under the latest parts of the gate tree end up late.

``flow/clock_trim.tcl`` trims these branches after the build. A branch is a
clock gate with everything under it, or a buffer that drives ungated
registers. In each of up to four rounds it measures every register's arrival
at SS on placement parasitics. A branch whose registers all lie more than
27 ps before the mean arrival gets a ``BUFx2`` ahead of it, and a branch whose
registers all lie more than 27 ps after it is moved to the low-threshold
flavour, which keeps every load and wire. No change may push a branch's
registers out of the other side of the window. The window is half the skew
target of 60 ps less a margin for routing. An earlier form moved late gates
one level up the tree instead, which added their load to the upper nets and
made other branches late.

``flow/leaf_split.tcl`` runs ahead of the trim. The builder clusters the sinks
under a gate by the buffer's load alone, so one leaf can take registers from
two places: on the trimmed tree, the leaves of two estimator gates each drove
three registers beside their buffer and four 95 um away, with 97.1 and
81.1 ps of clock slew at TT, while every other register leaf had its farthest
clock pin within 62 um of its buffer. A leaf whose farthest register lies more
than 70 um from its buffer is split into two groups around its nearest and its
farthest register. The far group gets a buffer of the leaf's master at its
centre, driven from the net at the leaf's level of the same subtree whose
buffers lie nearest to the group (the leaf's own input net, or one that a
sibling of the leaf's parent drives), so the group keeps its depth in the tree
and its new wire is short.

``flow/clock_trunk.tcl`` then moves the trunk of the tree to the
low-threshold flavour: the cells of the top four levels below the ``clk``
port, which are the root buffers of the gate tree and of the register tree
and the builder's delay buffers beside them. Every register's clock passes one
cell of each of these levels (the script checks that the registers below a
level's cells add up to all of them, and stops above a level where they don't),
so every arrival moves alike and the skew stays. It serves the insertion
target of 400 ps at SS, which the trimmed tree's estimate missed by 9.5 ps;
15 of the tree's 2,982 cells (2,533 of them ``BUFx12``) add little leakage.

After the build, ``flow/cts_post.tcl`` gives each memory clock pin its buffer,
splits the far leaves, moves the trunk to the low-threshold flavour, trims the
branches, stitches the scan chains, and puts ``BUFx12`` delay buffers at the root of the ``ring_clk`` tree
until its mean arrival reaches the register bank's. In the placement estimate
of the repaired tree, 11 buffers left the ring node 12.2 ps ahead of the bank,
which left 0.5 ps of hold in scan at FF on the paths into the bank and 13.9 ps
on the paths back, so one more buffer is added to share the skew between the
two directions. It then reads the constraints again with
``::clock_tree_built`` set so that the port budgets follow the tree, and
repairs setup and hold at SS and FF together with a hold margin of 10 ps. The
stock repair inside the clock tree step is skipped.

The tree is balanced once more at the start of the global route stage
(``flow/grt_pre.tcl``, runs/clock_balance.rst). On the release run's route the
placement estimate had foretold the routed register arrivals poorly
(correlation 0.365, 18.3 ps standard deviation about a fitted line), since a
few clock nets in the congested estimator and accumulator regions detour and
change layer, while the global route's estimate of the same tree correlated at
0.978 (4.1 ps). So the hook runs the pin access and a global route first,
estimates the parasitics from it, and ``flow/clock_balance.tcl`` walks the
tree from the root in rounds against a window of 46 ps of that estimate
(about 50 ps routed) that ends at 375 ps (about 388 ps routed). While the
tree is read, M5 to M7 carry 0.095 fF/um, the capacitance that the extraction
gives the tree's wires at the rule's double spacing, in place of the kit's
values for its own spacing, which overstated the long tree nets by up to
25 ps; with it the estimate foretold a route at a correlation of 0.992
(runs/fixed_outline.rst). Late cells go to the low-threshold flavour or, already
there, move to the net that drives their buffer (a buffer left without loads
is taken out), and early cells go back to LVT or get a ``BUFx2`` ahead of them.
The stage then goes on from that route, without routing the design again, and
repairs the data paths against the balanced tree, so setup and hold are
repaired on the clock arrivals that the route will give. A fresh route of the
whole design takes other paths for some clock nets (on the fixed outline the
trunk went round by the north edge, and the written route spread the tree over
130.8 ps after a balance to 52.8 ps, runs/fixed_outline.rst). At the end of
the stage ``flow/grt_post.tcl`` reads the tree on the route as written and, if
the repairs' incremental routes moved it out of the window, balances it by
flavour alone. ``flow/clock_arrivals.tcl`` and
``scripts/clock_fidelity.py`` measure how well an estimate foretells the
routed arrivals.

Repair reads ``flow/repair.sdc``, which is the ``func`` constraints with
``scan_en`` free again. Hold is the same at any clock period, so the scan
paths then get their hold repair along with the functional paths, while the
sign-off's ``func`` mode holds ``scan_en`` at 0.

Scan chains are stitched once the tree is built (``flow/stitch.tcl``). The
core is cut into eight strips of equal flop count from west to east, and each
chain runs south through the west half of its strip and back north through the
east half. Within a half the flops are grouped by their leaf clock net, and
the groups follow a walk of the tree from the port, which takes the branches of
each net in order of the height of their flops. Neighbouring groups then hang
from the same buffer or gate wherever the half allows, so a step between
groups sees little skew, and little of the clock path that it does not share
is derated. The flops of a group follow in bands of eight rows. The
``ring_clk`` flops form
one segment between the two halves of the chain whose strip holds them, with a
``DLLx1`` lockup latch at each change of clock. Each latch is clocked from the
launching flop's leaf net and placed beside that flop, so the leaf net keeps
the length and slew that the tree gave it. No chain ends on a synchronizer's
first stage. Each ``scan_in`` port drives its chain through a ``BUFx4``, and
the last flop drives ``scan_out`` through another, so no port meets a flop
pin. The chain order is written to ``scan_order.txt`` beside the databases.

Routing and ECO
---------------

Global and detailed routing use M2 to M7. ``flow/route_layers.tcl`` runs
ahead of global routing, since the settings of the floorplan stage otherwise
stay in the database. It keeps half of M2 and 40% of M3 free of global routes
for pin access and 20% of M4 to M7, routes the clock on M5 to M7 and puts the
clock tree's nets on the ``clock_tree`` rule.

The detailed route and ECO settings stand in ``flow/route.mk``, whose sum
redoes the detailed route and what follows it, never the clock tree or the
global route. The router runs to its own iteration limit on 12 threads
(``ROUTE_CORES``) and writes its markers after every iteration
(``5_route_drc.rpt`` with the iteration's number). It runs with jemalloc in
place of the C library's allocator (``JEMALLOC``), so that its resident size
falls back between its batches of workers. Its peak, 39,314 MB over a whole
route, is set by the live data of one batch and hardly follows the thread
count (runs/route_memory.rst, runs/route_tree.rst). The ECO round's router
takes the same threads. ``python3 flow/route_markers.py REPORT`` counts
a marker report by rule and layer, by the kinds of object involved, by
20 um tile and by the cells' top-level instance.

In this version of OpenROAD, ``extract_parasitics`` keeps its result in the
database, where the timer never reads it, and it drops the detailed router's
patch wires from the database in memory. No session that times or writes a
routed database calls it. ``flow/extract.tcl`` extracts a database file in an
openroad process of its own, with the platform's RCX rules and the cut
resistances of the sign-off, and writes a SPEF, which the calling session
reads once for each corner. Read so, the first full pass's routed database
gives the sign-off's worst setup slack at SS (-4.51 ps) and worst hold slack at
FF (+0.69 ps) exactly, where the earlier in-session extraction read +127.8 ps
on pin capacitances alone (runs/timer_agreement.rst).

The ECO round (``flow/eco.tcl``) runs in the flow's density-fill step on the
routed database. It writes ``6_1_fill.odb``, times it from ``6_1_fill.spef``
(FLW-0940) and, unless ``ECO_REPAIR`` is 0, makes only the edits that
``flow/eco_edits.tcl`` lists, each with its reason and the sign-off item that
it serves. An edit that names cells of one route holds only what that route
showed that it still needs; none is listed now. The round also measures the
clock slew at TT, which the sign-off holds to 60 ps and the round's own timing
at SS and FF does not show: after the threshold-flavour swaps below,
``flow/clock_slew.tcl`` reads the swapped database with the round's SPEF at
TT in a process of its own (FLW-0977), and every leaf net with a register or
memory clock pin over 58 ps gets a super-low-threshold BUFx12 halfway between
its driver and those pins, which it then drives (FLW-0978). The leaf net then
drives a buffer and takes the ``clock_tree`` rule. This follows the final
database of runs/mended_release.rst, where the sign-off read 75.7 ps at seven
registers of ``u_cov_acc/g_word[1]``, 33 to 49 um from their leaf buffer
behind one wire, and this flow's extraction read the same. The round places
new cells when the routed hold slack is below 10 ps or a leaf is split
(FLW-0946); with them it adds hold buffers with the resizer's hold repair to
that margin, on the routed parasitics and with every placed cell locked. A
top that times the block flat reads hold inside it 4 to 6 ps worse than the
block alone, and release 1.1's hold target of +6 ps at FF covers that. The
repair times the new nets before they have wires, and in the clean run at
``234700f`` their routed wires took back 4.1 ps of a 6 ps margin (hold +1.9 ps
at FF after the reroute, runs/eco_route.rst), so the margin is the target
plus 4 ps. It was 8 ps until commit ``7554f2c`` and 6 ps after: a route that
read +6.3 ps then got two hold buffers, and the reroute of their four nets
walked the whole die in the router's first iteration, about an hour for a
target already met (runs/release_trial.rst); that reroute now runs in a
process of its own. The round also times the crossing between the ring
node and the register bank for hold, as the shift mode does, where one tester
clock drives both: the functional constraints, and so every repair of the
flow, leave that hold out, and on the release run's route the sign-off read
-9.6 ps there in shift at FF (runs/release_run.rst). Release 1.0's 81 threshold-flavour swaps and
three clock buffers named cells of its route (runs/closure_eco.rst,
runs/closure_eco2.rst). Threshold-flavour swaps come first, on their own: the
tree's last balance (flow/clock_balance.tcl with its wiring edits off), then
the same balance on the fast corner's arrivals (FLW-0909, FLW-0912 to
FLW-0914), whose swaps are taken back, the last first, while they push the
slow corner's spread over 58 ps or its latest sink over the ceiling: the
project's clock report holds 60 ps at FF too, and the clean run at
``234700f`` read 56.0 ps at SS but 63.8 ps at FF after the slow corner's
balance alone. Then, while setup at SS is below release 1.1's +10 ps, every low-threshold cell of
the worst path's data cells takes its super-low-threshold twin, a round that
does not better the worst slack being taken back (FLW-0907, FLW-0908). Last,
for power at TT, every super-low-threshold data cell whose worst setup slack
at SS is at least 120 ps takes its low-threshold twin; the swaps are taken
back along every path that they push below the setup target, and all of them
if they add a slew or capacitance violation (FLW-0915 to FLW-0917). A slower
cell can only lengthen the paths through it, so hold can only gain. On the
clock tree stage's database of ``40eef4f``, with placement estimates, 25,350
of 27,472 such cells qualified, worst setup at SS went from +11.2 to +10.1 ps,
and the power that the timer reads at SS without activity fell from 399 to
362 mW (leakage 3.76 to 2.39 mW); the sign-off's figure at TT on the workload
decides. These swaps keep footprint and pins, and the stage stops (FLW-0965) if the count of
nets with wires changes under them. New cells follow: the fill is removed,
every placed cell is locked while the new ones are legalized inside the global
router's incremental mode, and only the nets whose pins changed lose their
wires. Their incremental global route allows congestion (on the route of
``6d185ed`` it stopped on GRT-0116 without it): the detailed router resolves
what their guides leave over, and the round fails on any marker that it
leaves. The placed database is then written (``6_1_eco_placed.odb``) and
routed in an openroad process of its own, which runs ``flow/eco.tcl`` again
with ``ECO_ROUTE_DB`` set: it loads that database as the route stage loads its
own, routes, checks the markers, puts the fill back, writes ``6_1_fill.odb``
and times it (FLW-0943). Run inside the round's own session, the router's
peak came on top of the timer and parasitics (44.3 GB in release 1.0's round,
43.3 GB on the balanced tree's, against 40.4 GB in the route stage). On the
trimmed tree's route and on the balanced tree's, the router found no access
point for an untouched scan-enable pin in the north-west corner and stopped
(DRT-1231, runs/route_tree.rst, runs/eco_route.rst). Routed again in the same
session, its first iteration counted the markers of a route from nothing: the
failed route had left the session's database without its wires. Now, when the
route process stops so, the pin's net loses its wires in the round's session,
which still holds the placed database intact, and a new route process starts
from the rewritten database, up to three times (FLW-0971, FLW-0972); the
router's output is kept in ``5_eco_route.log``, since the error's message
names no pin. ``flow/route_layers.tcl`` is read again there, so new clock nets
take the ``clock_tree`` rule. Release 1.0 took the builder's rules off every clock
net before this reroute, because with them the router read 2,562 markers on
routed wires that the sign-off's checks pass, most of them at the tree's pin
vias on M1 to M3, where the ``clock_tree`` rule keeps the kit's spacing. The
router runs to its own iteration limit, the stage fails if it leaves a marker
(FLW-0968) or if its log gives no marker count (FLW-0967; the router writes
its marker report only when markers are left), and the fill goes back with
the masters that it had. The result is
``6_1_fill.odb``, timed again the same way (FLW-0943), from which the final
report writes ``6_final.odb``. ``flow/final_pre.tcl`` gives M8 and M9 their
resistance for the final report's drop analysis, which the platform leaves
out, and writes the routed timing (``6_final_timing.rpt``, FLW-0960) from its
own extraction (``objects/.../6_report.spef``), since the stock final report
reads its SPEF once for all corners.

Power grid
----------

``flow/pdn.tcl`` builds M1 and M2 followpins, M5 straps (0.12 um, pitch 5.4 um)
over the whole core including the memories, whose M4 supply bars they meet, and
an M8 and M9 mesh joined to M5 by stacked vias. The supply pins of the block
are the M9 straps (1.6 um, pitch 21.6 um). The M8 straps are 0.6 um wide at a
pitch of 7.2 um, three of each net under every M9 strap pair. A stacked via
fills the whole crossing of an M5 and an M8 strap, so its M6 and M7 pads are as
tall as the M8 strap is wide. With 1.6 um M8 straps the first full pass had
M6 pads of 1.536 um against the 640 nm limit of M6.W.2 (208 markers), and 21
V7 rows over a 1.536 um M7 pad left the end cuts without enclosure
(V7.M7.EN.1). At 0.6 um each stack has 8 rows of cuts on V5 to V7, and the
die holds 2,255 stacks instead of 770, so the grid has more cuts than before
(18,040 on each of V5 to V7 against 15,400 to 16,170). The stacked vias use a
cut pitch of 0.078 um and the M8 to M9 vias 0.114 um, to keep V6 and V8
spacing.

Checks
------

``flow/checks.tcl`` reads a placed database with each mode's constraints. It
fails when a query in either SDC matches nothing, when ``check_setup`` is not
clean in the functional mode, when a memory is not fixed, not in R0 or MY, outside
the core or overlapping another, when a supply pin is not on a net of its kind,
when ``check_power_grid`` fails on VDD or VSS, and after detailed placement when
``check_placement`` fails. Before detailed placement no cell stands on a rail,
so ``check_power_grid`` then judges the grid alone (``-floorplanning``).
``flow/connect.tcl`` connects the supplies of cells added by placement after
global placement, resizing and detailed placement. ``scripts/check_floorplan.py`` holds the database and
``flow/config.mk`` to the floorplan targets: the die as ``DIE_AREA`` sets it,
2:1, with the synthesized area 52% of ``CORE_AREA`` within half a point, a 2:1
core, signals on M1 to M7 and supply pins on M9, the pin edges above, the memory
orientations, the south-edge flush of the 256x128 memories and ``u_rpt``, a
10 um channel without rows at every pin edge (and without cells once legalized),
and every flip-flop a scan flip-flop.

Scan checks
-----------

``scripts/scan_chains.py`` (``make scan-chains``) traces each chain back from
``scan_out[k]`` through ``SI`` and ``QN``, buffers, inverters and lockup latches
to ``scan_in[k]``. It fails unless there are eight chains, every scan flop is on
exactly one, their lengths differ by at most one flop, the scan ports are on the
north edge, every change of clock domain passes a lockup latch clocked from the
launching side, every ``SE`` pin reaches ``scan_en`` through buffers, and no
chain ends on a synchronizer's first stage. ``make scan-def`` writes the chains
as a DEF ``SCANCHAINS`` section for the modem top. ``make scan-shift`` shifts a
walking one, a walking zero and a pseudo-random sequence through all eight
chains of the final netlist at once, with cell models built by Yosys from the
SS Liberty files, and checks every bit that leaves each chain. Both checks have
a failing case (``make scan-chains-fails``, ``make scan-shift-fails``).

Hand-off views
--------------

``make views`` builds the views for the modem top from ``VIEWS_ODB``, by
default ``6_final.odb``, into ``build/sanok_csi/views``. Each view is read back
in a fresh OpenROAD session as soon as it is written (``make views-check``
repeats the reads, and ``make views-check-fails`` shows them failing on planted
faults).

================================ ==================================================
Target                           Result
================================ ==================================================
``make views-gds``               ``sanok_csi.gds``, the flow's final GDS
``make views-lef``               ``sanok_csi.lef``, the abstract
``make views-lib``               ``sanok_csi_func_ss.lib``, ``sanok_csi_func_ff.lib``,
                                 ``sanok_csi_shift_ss.lib``, ``sanok_csi_shift_ff.lib``
``make views-wrapper``           ``sanok_csi_wrapper_vs_flat_ss.csv`` and ``_ff.csv``
``make views-netlist``           ``sanok_csi.v`` and ``sanok_csi_physical.v``
``make views-spef``              ``sanok_csi.spef``
``make views-sdc``               the func and shift constraints
``make views-pins``              ``sanok_csi_pins.def`` and ``sanok_csi_pins.csv``
``make views-scan-def``          ``sanok_csi_scan.def``, written by ``make scan-def``
================================ ==================================================

The abstract closes M1 to M7 over the whole die. On M8 and M9 it blocks only
the supply straps, so the top can route over the block between them. Signal pins
are on M4 and M5 and the supply pins are the M9 straps. Each timing model is
written in an OpenROAD session that holds only its own corner's libraries,
because with two corners loaded the fast model takes the slow clock-to-output.
The models are timed with propagated clocks and the SPEF, read before the
constraints so that the budgets' reference registers are chosen on the
extracted tree, from a copy of each mode's constraints without
``set_driving_cell``, which would otherwise add the clock port's driver to every
arc. A top loads the library of the mode that it times: ``func`` for mission
mode, ``shift`` for the tester clock on both clock pins with ``scan_en`` free.

``make views-wrapper`` times the ``func`` model of each corner inside a wrapper
netlist (``flow/views/port_timing.tcl``) and the extracted block flat with the
same constraints, and lists the worst setup and hold slack of every signal port
on both sides (``flow/views/compare_ports.tcl``). The flat session writes the
wrapper and the early and late clock arrival at the budgets' reference
register; the wrapper session moves each budget by that arrival, because its
clock reaches the block's clock pin at time 0 and the model holds the tree
inside its arcs. The constraints' derates stay on the model, as at a top. The
comparison fails when a port is missing or timed on one side only. The ASAP7 extraction rules hold one process
corner, so one SPEF serves both models. The logical netlist leaves out fill,
decap and tap cells, and the physical one keeps every cell with its supply
connections for LVS at the top.

Constraints
-----------

``constraints/sanok_csi_func.sdc`` and ``constraints/sanok_csi_shift.sdc`` are
in ps and fF. They are written for both the flow and sign-off, so port delays
count from ``at_mean_arrival`` of the sign-off command's SDC library. Before the clock tree that
is the clock itself.
