Clock tree of the tile
======================

The tile's tree is built by the ``cts`` stage (``flow/scripts/cts.tcl``) on
the placed tile and timed at the slow corner for setup and the fast corner for
hold, with placement parasitics and the clock wires estimated on M5. Figures
are the mean clock arrival of the registers behind each leaf of the tree, at
the slow corner, from the stage's log.

First tree
----------

The first run used the tree builder with its own latency balancing, on the RTL
in which the pipeline age gates sat behind the entry gate and the broadcast
registers behind a gate of their own and then one gate each. Its report::

    Clock clk
      227.2         network latency u_update/rxz_partial_7[10]$_DFF_P_/CLK
              538.5 network latency u_broadcast/g_x_profile[10].value[31]$_DFF_P_/CLK
      227.2   538.5 latency
              311.3 skew

The clock path to the broadcast registers showed eight buffers that the
builder had inserted between the root and the broadcast gate to match the
slowest gated branch (``delaybuf_14_clk`` to ``delaybuf_21_clk``, 190 ps),
followed by two gate levels with their own trees. Registers behind the entry
gate alone arrived 190 ps before those behind an age gate. Hold repair at the
fast corner then added 8,127 buffers, 7.7% of the area, and the HPWL grew by
27% in legalization.

Fix
---

Three changes followed, each for a cause seen in that run:

* RTL (commit ef8e050): the age and result gates take the clock pin beside
  the entry gate, with ``tile_en`` in their enables, and the broadcast gates
  take the clock pin directly. Every register is one gate from the pin. The
  enables are the products of the two gates that each pair replaced, so the
  registers load in the same cycles, and the twelve bench runs pass.
* The builder runs with ``-no_insertion_delay``, and the stage balances the
  leaves itself: each cell that clocks registers gets a chain of BUFx4 at
  its clock input until its registers arrive within 40 ps of the latest leaf.
* The scan chains are stitched again after the tree, with the flops of one
  leaf together, so that only the links between leaves can see skew. Each
  chain keeps its first and last flop.

Results
-------

============================== ================ ================ ============
Run                            Leaf arrival ps  Balancing bufs   Hold buffers
============================== ================ ================ ============
first tree, builder balancing  227 to 538       22 (builder)     8,127
one gate level, no restitch    289.7 to 342.0   1,196            9,159
one gate level, restitch       289.7 to 342.0   1,196            4,699
same, density 0.62, no dummies 282.9 to 333.5   1,056            4,464
============================== ================ ================ ============

Before balancing, the one-level tree spread from 218.0 to 342.0 ps. The run
without restitching placed 9,159 hold buffers and failed legalization
(``DPL-0036`` on two cells of the multiplier pool). With the chains grouped by
leaf, each chain of 909 flops runs through 135 to 171 leaf groups, and hold
repair needed 4,699 buffers. After repair the stage reported a worst setup
slack of -18.4 ps (TNS -145.0 ps) and a worst hold slack of +2.5 ps, which
the repair at global routing takes up.

On the tile placed at a density of 0.62, whose tree has no dummy loads, the
leaves spread from 212.3 to 333.5 ps before balancing, and the stage reported
a worst setup slack of -24.5 ps (TNS -176.9 ps) and a worst hold slack of
-0.5 ps after repair.

The remaining hold buffers sit mostly on functional paths between registers
of different leaves within the 52 ps spread, and on the links where a chain
passes from one leaf to a later one. Ordering the leaf groups of a chain by
arrival, latest first, would remove the second kind, and was not tried.

Top, first tree
---------------

The top's first tree was built on the third top placement, with the tiles'
clock pins on the H-tree of ``flow/kfdp_top/clock.tcl``. The routed tile did
not exist yet, so the H-tree was balanced against the tile's mean register
arrival read from its global-route database with placement parasitics
(321.1 ps slow, 182.0 ps fast), and the tile's views were those of the placed
tile.

The tree builder's leaves spread from 333.0 to 870.1 ps. Leaf balancing, set
as in the tile to 40 ps below the latest leaf, put chains of 28,043 buffers on
the 3,274 leaves, and the second round read the leaves from 832.6 to
2,061.5 ps, because the chains, stacked at their leaves and legalized apart,
loaded and lengthened the branches they hung on. The tile clock balancing
then read the top's registers at 1,430 to 1,596 ps and the tiles' at
1,547 ps, and repair started on 9,727 endpoints with a worst setup slack of
-1,143 ps. The run was stopped there.

The top builds no chains now (``skew_slack`` 10,000 ps in
``flow/kfdp_top/backend.tcl``). Where its raw spread of 537 ps comes from has
not been traced yet.

The second tree, without chains, kept the builder's leaves at 333.0 to
870.1 ps. Balancing against the tile put three rounds of delay on the top's
register branch (top registers 754.5, 824.6 and 823.6 ps against the tiles'
806.4, 800.4 and 823.3 ps). The stage's report then gave a setup skew of
551.2 ps between a lane register of the east feeder at 1,070.8 ps and a
stall register at 490.8 ps. Hold repair inserted 26,286 buffers and left a
worst hold slack of -434.6 ps; the worst setup slack was -418.4 ps (TNS
-35.1 ns). A read of every register's clock arrival on the database put the
median at 916 ps and the 10th and 90th percentiles at 730 and 1,038 ps, with
the east feeder's lanes latest. The insertion is over the 600 ps target and
the spread over the 100 ps skew target, so the top was not routed on this
tree (DR-21).

Top, second tree
----------------

A trace of the first top tree at the slow corner showed three causes for the
spread, read from the clock paths of a cache gate, a stall gate and the
latest SRAM read register (``build/kfdp_top/cts.odb`` of commit c3c167c):

* The port's driving cell carried the 180 um from the die edge to the root,
  and two balancing buffers stood at the root, so the root buffer switched at
  322 ps.
* 82 of the 131 clock gates sit behind a feeder's front or output gate. Each
  of them started a second tree below the first, and the lane gates were
  clocked at 750 to 1,040 ps, against 550 to 620 ps for gates on the root.
* The stage hung each SRAM on the nearest leaf of any tree. Twenty of the 30
  SRAMs came to hang on another gate's tree, which gates their clock with a
  foreign enable, and a leaf's wire to a pin on the macro's edge took up to
  370 ps.

``flow/kfdp_top/clock.tcl`` now takes each of them in turn:

* Each nested gate takes its parent's clock, with an AND of both enables at
  its enable pin. Both latches are open in the same phase and share the scan
  enable, so each register sees the same edges. Sign-off's equivalence check
  proves clock gates as enables.
* With every gate one level below the root, the builder's own latency
  balancing runs at the top (147 delay buffers). The shared stage keeps
  ``-no_insertion_delay`` for the tile.
* Each SRAM gets a chain of buffers from the buffer below its own clock net
  whose arrival, plus the chain, comes closest to that net's leaves.
* A chain of two BUFx16f runs from the clock pin to the root.

The variants were built on the placed top of commit 1865a90 up to the tile
clocks, without repair, and read at the slow corner with placement
parasitics:

====================================== ================ ===============
Tree                                   Registers 1-99%  SRAMs
====================================== ================ ===============
first tree, builder without balancing  about 490-1,070  not read
gates flattened, no balancing          459-766          not read
gates flattened, builder balancing     657-776          592-1,171
SRAMs back under their own gate        621-721          592-1,113
one buffer beside each SRAM            657-762          601-922
SRAM chains from the closest buffer    623-718          616-834
====================================== ================ ===============

In the last variant the tile clock pins switch at 330 ps, which with the
tile's insertion of 293 ps from its final report puts the tiles' registers
at 623 ps, against a mean of 625 ps for the top's. The final stage reads its
SPEF for each corner now. The 205 ps of insertion that it gave before came
from a session that annotated one corner alone.

A second round that rebuilt the chains of SRAMs more than 25 ps off their
leaves, with the stage delay that the first chain showed, left the latest
SRAM at 834 ps, so the east feeder's lane 1 memories remain the latest sinks.
Before repair, the worst hold slack was -153 ps, on the data inputs of that
SRAM, and the worst setup slack -885 ps, from the core reset synchronizer to
the enables of the flattened gates, whose clock pins now switch at the root.

Top, second tree in the flow
----------------------------

The ``cts`` stage of commit 2cb7905 built this tree on the placed top, then
repaired it. Read on its database at the slow corner with placement
parasitics, every arrival had moved about 270 ps later than in the variant
above, with the spread kept:

================== ============= ======================
Sinks              Before repair After repair
================== ============= ======================
registers 1-99%    623-718 ps    890-986 ps
registers, median  666 ps        934 ps
tile clock pins    330 ps        605 ps
SRAMs              616-834 ps    818-1,102 ps
================== ============= ======================

A trace of the latest register's clock path showed why. The stage had placed
the trunk's first buffer at the clock pin, where the channel between the
south tiles has no rows, and legalization moved it to (131.8, 1.9) um, 157 um
west of the pin, so the root switched at 457 ps. The reset took the same
detour: a repair buffer on its pin's wire was legalized at (446.1, 5.7) um,
and its stage alone took 378 ps, so ``rst_n`` reached ``so_valid`` after
937 ps against 519 ps.

The stage's report gave a setup slack of -418.4 ps (that reset path), a hold
slack of -77.2 ps after 20,794 hold buffers on 14,388 endpoints, and a setup
skew of 426 ps between a broadcast register and a tile clock pin. Setup
repair took the gating checks of the clock gates from -343 to -152 ps, on 32
endpoints, the enables of the output ring's gates among them. Of the 13,375
buffers in hold chains that could be traced, 9,767 feed scan inputs, 1,870
flip-flop D pins and 1,738 logic.

Global routing then spent 22 minutes in pin access and over 70 minutes in
overflow iterations, disabling the non-default rule of two clock nets, and
was stopped before it printed its congestion. The top was not routed.

Commit 7b6b4cd fixes the trunk's first buffer on the nearest site above the
pin, at the spine, and marks the clock and reset pins' wires don't-touch, so
that they keep the port's drive. It also orders each chain's leaf groups
latest first, which cut the hold misses on scan inputs before repair from
4,886 to 4,498 of 10,178 at the fast corner, so most of them are links within
one leaf, not between leaves.

Top, third tree in the flow
---------------------------

With the fixes of commits 7b6b4cd and dc598ce the top ran again from its
resize stage. At placement the reset path to ``so_valid`` now met its budget
by 39.7 ps (479.3 ps against 519 ps, read on the placed database with
placement parasitics), where the repair buffer's detour had cost it 418 ps.

The ``cts`` stage put the trunk's first buffer at (288.5, 173.3) um, where
the channel meets the spine. The clock pin's own 173 um wire, driven by the
port's BUFx2, then comes before it, and the stage read the top's registers
at 745 ps before repair, against 626 ps in the unlegalized build above:

========================== ==============================
Figure                     After repair
========================== ==============================
setup, worst               -184.3 ps on 202 endpoints
hold, worst                -78.4 ps, 19,819 hold buffers
hold endpoints before      13,622
========================== ==============================

The worst setup paths are gating checks: the enables of the output ring's
gates arrive from registers on the balanced tree, at about 775 ps, while
the gates' own clock pins switch one whole gated tree earlier. The stage
then stopped in its placement check (DPL-0033): the trunk's second buffer
had been fixed on the same site as the first, because the root lay below
the spine and the nearest row on the way was the same one. Commit 390c9e9
spaces the trunk's buffers 120 um apart and skips a site already taken, and
the stage was started again.

Top, fourth tree in the flow
----------------------------

The ``cts`` stage of commit 390c9e9 completed. Its trunk is one BUFx16f at
(288.5, 173.3) um, 85 um from the root, and the stage read the top's
registers at 726 ps and the tiles' at 724 ps before repair. Read on its
database at the slow corner with placement parasitics after repair:

=================== ==========================
Sinks               Arrival
=================== ==========================
registers 1-99%     649-754 ps, median 701 ps
latest register     773 ps
tile clock pins     434 ps (registers 727 ps)
SRAMs               620-878 ps
=================== ==========================

The stage's report after repair:

============================ =========================================
Figure                       Result
============================ =========================================
setup, worst                 -332.7 ps, ``scan_in[0]`` to ``u_regs``
gating checks, worst         -180.2 ps, ``so_ready`` to the output gate
reset to ``so_valid``        +39.3 ps
hold, worst                  -79.1 ps, 19,723 hold buffers
============================ =========================================

The registers' spread of about 105 ps meets the skew target nearly, and
the tiles' registers sit within it, but the insertion of about 700 ps is
over the 600 ps target: the clock pin's 173 um wire from the port's BUFx2,
before the first buffer can stand, takes about 120 ps of it. The worst
setup paths are port paths in the functional mode (a scan input to the
first flip-flop of its chain, far from the test pins) and the gating checks
of the widest gates, whose enables come from input ports or the reset. Each
is open.

Top, fifth tree (commit 0ebe7ae)
--------------------------------

On the placement with the spine's band free (``runs/placement.rst``), with
a hold margin of 4 ps in place of 10, the ``cts`` stage took 3,290 s. Its
log read the top's registers at a mean of 740.5 ps and the tiles' at
748.1 ps after the tile clocks' balancing, and 3,126 leaves from 534.8 to
709.3 ps before repair. After repair, with the stage's placement parasitics:

============================ =========================================
Figure                       Result
============================ =========================================
setup, worst                 -372.8 ps (a scan input in the func mode)
setup, TNS                   -337.3 ns
hold, worst                  -85.2 ps
hold buffers                 15,927 (19,723 in the fourth tree)
============================ =========================================

The gating checks of DR-23 are gone. The failing endpoints, read on the
stage's database by group:

========================================== ========= ========
Group                                      Endpoints Worst ps
========================================== ========= ========
``si_valid`` to the input ring's entries   2,048     -167.3
``so_ready`` to the output register        512       -213.7
``si_valid`` to the input head             512       -171.8
material cache head to ``mat_coef``        426       -117.2
stall slots to SRAM addresses and enables  124       -130.8
others, scan inputs in the func mode       about 60  -416.5
========================================== ========= ========

The stream paths lost 80 to 120 ps against placement. The input ring's
registers are not early: at SS their clock pins arrive at 736 to 763 ps
(mean 749 ps), and the output register's at 739 to 829 ps, against a mean
of 691 ps over all registers. The loss is the sign-off derates of 5% early
and late on the clock paths. The port budget counts from a reference
register whose clock path, derated late, reaches 779.6 ps, while the
capturing register's own path, derated early, reaches 672 ps, and the two
paths part at the root. A trial in a separate build folder that brought the
leaves of every stream port register to the mean arrival moved 3 leaves
with 5 buffers and left setup at -372.8 ps and TNS at -336.8 ns, so it was
not carried into the flow. The paths themselves take about 490 ps from
``si_valid`` to a ring entry, through twelve cells of enable decode and
fanout to 2,560 registers. A registered stage at the stream ports, so that
the enables start from flip-flops, and a shorter tree are the fixes these
paths call for.
The scan inputs' func-mode paths end on SI pins, which sign-off's func mode
disables by holding ``scan_en`` at 0, but the flow's constraints leave the
enable free so that shift paths get hold repair.

Top, sixth tree (commit a7cec08, RTL of DR-24)
----------------------------------------------

On the placement with the output stage at the east end
(runs/placement.rst), with the scan ports' setup left out of the
functional repair (``flow/kfdp_top/backend.tcl``), the ``cts`` stage took
1,347 s. Its log read 3,238 leaves of ``clk`` from 549.3 to 727.4 ps before
repair, and after the tile clocks' balancing the top's registers at a mean
of 786.0 ps and the tiles' at 797.5 ps, 45 to 50 ps later than the fifth
tree. All 30 SRAMs were hung on chains from their own clock nets. After
repair, with the stage's placement parasitics:

============================ =========================================
Figure                       Result
============================ =========================================
setup, worst                 -37.9 ps (-372.8 ps in the fifth tree)
setup, TNS                   -94.1 ps (-337.3 ns)
hold, worst                  -99.8 ps (-85.2 ps)
hold buffers                 17,124 (15,927)
============================ =========================================

Setup repair left 3 endpoints, the worst ``u_regs/prof_addr[1]``. The
stream ports' paths, which missed by up to 214 ps after the fifth tree,
meet. Hold repair started from 11,442 endpoints at -128.2 ps and stopped at
-101.4 ps, reporting that it could not repair all of them within the
margin. Its worst endpoint read on the stage's database is a scan link,
``u_stall/wide_strip`` to ``u_stall/running/SI``, at -91.4 ps at the fast
corner: the launching flop sits behind the gated ``strip_clk`` at 388 ps
and the capturing one on a leaf of ``clk_regs`` at 524 ps, and the link has
one hold buffer.

The stage restitched by leaf only the chains of ``scan_in[0]``, ``[1]``,
``[4]``, ``[5]`` and ``[6]``, and found only 3 flops of chain 5: the walk
from one flop to the next follows at most three buffers, and the
long-wire repair of the ``resize`` stage put more on some links. A restitch
keeps the last flop it found in its place, so the rest of a chain stays
linked behind it; ``make scan-top`` on the final netlist is the check, and
has not run. The links that were not regrouped keep their leaf crossings.

A hold-only ``repair_timing -hold -hold_margin 4`` on that stage's
database, run in a separate session with the stage's constraints and
placement parasitics, started from 3,030 endpoints at -99.8 ps and ended at
+4.0 ps with 5,977 more buffers, setup unchanged at -37.9 ps. The stage's
combined setup and hold repair had stopped short of that. The top's
``groute`` stage (``flow/kfdp_top/groute.tcl``) runs its hold repair on its
own, on placement parasitics.

Top, seventh tree (commit 51134be, without the output stage)
------------------------------------------------------------

With the output stage out of the flow, the ``cts`` stage of commit ad2c256
stopped in its placement check (DPL-0033): a second trunk buffer at the
clock port overlapped the first. Commit 51134be ends the trunk when a step
lands within 5 um of the previous buffer, and the stage ran again: its log
reads the clock port's first buffer with no more over 160 um, the top's
registers at a mean of 808.1 ps and the tiles' at 824.1 ps, and setup repair
ending at -184.0 ps with 1,341 endpoints failing, the worst on
``so_data[22]``. The stage's combined setup and hold repair started from 13,270 hold
endpoints at -338.9 ps and was still in its first hold pass after an hour,
when the build stopped.

The tree was built again in a separate folder with the same inputs, and
saved before repair (``tree.odb``). Its hold paths read:

- All 30 worst hold endpoints are the write data of the broadcast table's
  SRAM, ``u_coef.u_bcast/u_table/u_macro/wd_in[*]``, at -334.7 to
  -338.9 ps. The writing registers, ``u_regs/profile_*``, are clocked at
  716 ps behind the gated ``clone_1_u_regs`` branch, and the SRAM at
  1,124 ps: six chain buffers (``clock_macro_0_again_*``) start at
  ``wire19204`` below ``clkbuf_5_21_0_clk_regs``, itself at 876 ps.
- The chain's log line read the SRAM at 543.6 ps, against leaves at
  586.8 ps and a start buffer at 614.5 ps. The starts and the leaves' mean came from the arrival
  helper, the mean of the early and late times, and the end from
  ``get_property arrival_max_rise``, the late time. The stage delay taken
  from the first chain came out negative, and the second chain took the
  start whose six stages it then predicted closest to the target.

Commit 819c4b2 times the starts, the leaves and the ends alike with the
late arrival (the helper gives no time at a buffer that clocks only an
SRAM, which stopped the stage of commit a6db799), takes a stage as no
faster than 20 ps, and writes each SRAM's arrival after the second chains.
Commit a6db799 also makes the top's clock-tree stage repair setup and then
hold in two calls, as its global route does.

Top, eighth tree (commit 819c4b2)
---------------------------------

The ``cts`` stage of commit 819c4b2 ran in 1,969 s on the placement of the
seventh tree. Its log reads:

- The broadcast table's SRAM at 644.3 ps against its leaves at 623.4 ps,
  after 5 buffers from a start at 433.4 ps. The other SRAMs sit from
  -18.3 ps to +175.9 ps off their leaves, the latest the west feeder's second
  returned-window stores (``g_returned[1]``, 804.7 to 844.0 ps against
  668.1 ps on ``u_feeder_west/out_clk``). One rebuild with the measured
  stage delay does not bring them within the 25 ps tolerance.
- The top's registers at a mean of 808.2 ps and the tiles' at 824.1 ps at
  the slow corner, as on the seventh tree.
- Setup repair from 1,717 endpoints at -342.7 ps to -185.2 ps, 1,353
  endpoints failing, the worst on ``so_data[22]``.
- Hold repair from 13,390 endpoints to -125.2 ps with 19,760 buffers, the
  worst a scan link into ``u_coef.u_bcast/word_out[8]``; the tool reported
  that it could not repair all within the margin.

After detailed placement the stage's summary reads setup -325.3 ps (TNS
-98.0 ns) and hold -227.3 ps. The worst hold paths run from the tile
``u_tile_5`` into the west feeder's result registers
(``g_lane[1].u_lane/result_q[*]``). The clock latency report spans from
308.2 ps at a tile's clock pin to 1,307.2 ps at the SRAM clock of
``u_feeder_west/g_lane[0].u_lane/g_returned[1]``.

The eighth tree's worst hold path after its detailed placement,
``u_tile_5`` to ``u_feeder_west/g_lane[1].u_lane/result_q[14]`` at
-227.3 ps (fast corner), shows the cause of the top's hold figures: the
register tree's root lies behind three long-wire buffers that the stage's
repair put on the first trunk buffer's output net. The first of them,
``wire19200``, stands at (132.2, 13.0) um, 316 um from the trunk buffer at
(288.5, 173.3) um, and the next two stand beside the trunk buffer again.
The two buffers' delays read 70.2 and 34.7 ps at the slow corner and
167.0 and 155.8 ps at the fast one (a ``report_dcalc`` run on the stage's
database read input slews of 410 to 429 ps at those buffers at the slow corner). The tiles'
branch leaves the trunk before the detour and was balanced against the
registers at the slow corner, so at the fast corner it runs ahead of the
top's registers, and paths from a tile into the top's registers fail
hold, the worst at -227.3 ps.

Commits 91118b7 and c8e40b0 held the trunk's output nets from the stage's
repair. The clock-tree stage of c8e40b0 then repeated the eighth tree's
repair figures exactly (setup repair ending at -185.204 ps, 13,390 hold
endpoints), because the detour's buffers are not the stage's: the tree
builder's long-wire repair (``-repair_clock_nets``) buffers the clock
port's net along a route of its own, and the trunk, built after it, took
the first of those buffers as its load. That stage was stopped in its hold
repair. Commit 7b2f132 takes such buffers off the port's net before the
trunk takes its loads.

Top, ninth tree (commit 7b2f132)
--------------------------------

The stage's log reads 3 long-wire buffers taken off the clock port's net,
the trunk's first buffer with no more over 25 um, and at the tiles'
balancing the top's registers at a mean of 663.8 ps and the tiles' at
669.4 ps at the slow corner, against 808.2 and 824.1 ps on the eighth tree.
The insertion is still over the 600 ps target.

The stage of commit 7b2f132 was stopped once at the end of a session in its
setup repair, and ran again in full in 2,067 s. Its log and summary read:

- Setup repair from 1,717 endpoints at -341.9 ps to -185.2 ps, 1,352
  endpoints failing, the worst again on ``so_data[22]``. Before repair the
  worst endpoint was the enable of the register file's cloned clock gate,
  ``clone_1_u_regs/u_regs_gate.u_icg/ENA``.
- Hold repair from 12,829 endpoints to -124.4 ps with 18,748 buffers; the
  tool again reported that it could not repair all within the margin.
- After the stage's detailed placement: setup -188.1 ps (TNS -92.5 ns) and
  hold -128.0 ps, against -325.3 and -227.3 ps on the eighth tree. Taking
  the detour off the trunk removed the fast corner's lead of the tiles.
- The SRAM clocks sit from -18.3 to +176.5 ps off their leaves, as on the
  eighth tree. The clock latency report spans from 337.1 ps at a register
  of the output ring to 914.4 ps at the SRAM clock of
  ``u_feeder_west/g_lane[0].u_lane/g_returned[1]``.

The worst hold path after detailed placement (slow corner, -128.0 ps) is a
scan link inside the broadcast unit: ``u_coef.u_bcast/bc_addr[1]``, clocked
at 563.1 ps behind the bus clock gate ``u_bcast/u_bus_gate``, drives the
scan input of ``u_coef.u_bcast/word_out[8]``, clocked at 792.1 ps on the
register tree, whose branch carries eight delay buffers from the trunk
(``delaybuf_117_clk`` to ``delaybuf_124_clk``). The gated branches are
built and balanced apart from the register tree, and end about 230 ps
earlier. The stage's global route and detailed routing followed in the
same build (runs/routing.rst).

``scripts/clock_groups.tcl``, run on the stage's database (slow corner,
placement parasitics, the arrival helper's mean of early and late times),
groups the top's register clock pins by the branch above their leaf:

============================ =========== ========= ===================
Branch                       Clock pins  Mean      Range
============================ =========== ========= ===================
register tree                2,985       665.0 ps  629.3 to 762.5 ps
behind the 129 clock gates   23,713      664.8 ps  597.5 to 731.6 ps
============================ =========== ========= ===================

The builder's balancing of its register tree against the gated branches
holds on the mean: it put eight delay buffers (``delaybuf_117_clk`` to
``delaybuf_124_clk``, 210 ps from 175.4 to 385.9 ps) between the trunk's
first buffer and the register tree's root. The misses come from the spread
inside each group and between the gates' branches, whose means run from
604.1 ps (``u_coef.u_bcast/u_bus_gate``, 69 pins) to 731.3 ps
(``u_output/u_gate``, 11 pins). The top's leaf balancing, which would
close that spread, is off since commit 6e3fd98, because on an earlier tree
it took 28,043 buffers and moved the latest leaf to 2,061 ps. The
builder's ``-delay_buffer_derate`` at 0.0 and at 0.5 was tried in two
stage runs outside the build and left the 125 delay buffers as they were
(both stopped after the tiles' balancing).

Trial: leaf balancing on the ninth tree
---------------------------------------

The ninth tree's ``cts`` stage was run once more outside the build, with the
top's ``skew_slack`` at 80 ps in place of 10,000 ps, so that every leaf more
than 80 ps before the latest gets a chain of BUFx4 buffers. Its log and
summary read, against the stage in the build:

=========================================== ================= =================
Figure                                      skew_slack 80 ps  build (off)
=========================================== ================= =================
leaves before balancing                     529.6 to 697.0 ps same
leaf chain buffers                          3,962             0
leaves after balancing                      602.6 to 734.7 ps
top registers' mean at the tiles' balancing 692.3 ps          663.8 ps
setup after repair                          -155.6 ps, 929    -185.2 ps, 1,352
                                            endpoints         endpoints
hold endpoints before repair                12,103            12,829
hold after repair                           -105.6 ps         -124.4 ps
hold buffers                                17,053            18,748
after detailed placement (setup / hold)     -157.5 / -106.3   -188.1 / -128.0
TNS after detailed placement                -58.6 ns          -92.5 ns
latency report (clk, rise)                  372.5 to 913.2 ps 337.1 to 914.4 ps
=========================================== ================= =================

Leaf chains improve setup by 31 ps and hold by 22 ps at this stage, for
3,962 buffers and 28.5 ps more mean insertion, which is further over the
600 ps target. The trial has no global route; it is not in the flow.


Top, designed distribution
--------------------------

Nine builder trees left the spread inside and between the gated branches,
so the top's distribution is now designed (``flow/kfdp_top/clock.tcl``):

* A buffered H-tree of BUFx16f runs from the clock port to the spine's
  centre and along it in three equal levels to eight taps, one above each
  eighth of the die's width.
* Every clock gate stands at the tap above its registers, taking the tap's
  net straight. A gate whose registers lie under several taps is cloned once
  for each further tap, with the same enable and scan enable (116 clones on
  the placed top of commit 711c845).
* The registers without a gate hang on one BUFx16f at their tap.
* The tree builder gets only the gates' and those buffers' nets as roots,
  so it builds the local trees and never puts delay on the trunk.
* Each leaf more than 50 ps before the latest gets a chain of BUFx4.

The trials below ran the stage's steps on the placed top of the 711c845 build
(``placed.odb``, flow of 89c05f5) in a separate folder, and were read at SS
with placement parasitics. The first three stop after the builder:

=================================== =============== ========== =============
Trial                               Top registers   Mean       Taps
=================================== =============== ========== =============
taps as roots, gates unbuilt        494 to 2,920 ps about 1 ns 411 ps
taps and gated nets as roots        494 to 712 ps   643.3 ps   411 ps
gates at the taps, tap buffers      542 to 677 ps   604.7 ps   423 to 446 ps
=================================== =============== ========== =============

With the taps alone as roots the builder built no tree below the gates, so
their registers hung on unbuffered nets. With the gated nets as roots too,
the gates stood at their registers and hung on the taps' own trees, which put
three buffer levels and up to 345 um of clustering in front of every gate
(``u_feeder_east/g_lane[0].u_lane/u_s1_gate`` at 551 ps behind a tap at
411 ps). With the gates at the taps, the 1st to 99th percentiles lie from
554 to 657 ps. The taps switch within 1.3 ps of each other unloaded, and
within 23 ps with their gates, whose number differs from tap to tap. The
port's 173 um pin wire and the first buffer take 204 ps in this estimate,
against 115 ps on the routed top of commit 711c845, where the wire is
extracted.

The whole stage then ran in the same folder with the flow's script
(``flow/scripts/cts.tcl`` and the new ``clock.tcl``), six times, each run
fixing what the one before showed:

* The builder's long-wire repair stopped on the held port net
  (``RSZ-3006 Failed to insert buffer before loads for net clk``), so the
  top's wrapper leaves ``-repair_clock_nets`` out.
* The leaf chains could not be placed on a tap held from repair
  (``ODB-0373 Attempt to connect iterm to dont_touch net
  clock_trunk_3_4_out``), so the trunk is held only after the tiles'
  balance.
* The SRAMs hung on chains from their gates' trees at the taps and arrived
  at 598 to 882 ps, up to 250 ps after the registers. Each gated SRAM now
  gets a clone of its gate beside its clock pin, at the end of a chain from
  the trunk. The clone was an ICGx1 at first, which took 157 ps and a
  273 ps slew into the SRAM's clock pin, and is now an ICGx4.
* The targets of the SRAMs' chains and of the tiles' balance were taken from
  the port budgets' reference, 596.7 ps, which read 45 ps earlier than the
  registers' own mean, so they are now taken from the registers' mean.

Leaf balancing put 2,550 BUFx4 on the leaves in its first round and 44 in
its second, and took the leaves from 507.1 to 630.2 ps to 564.4 to
629.9 ps. The last run, stopped after the tiles' balance, read:

=============================== =================================
Sinks at SS                     Arrival
=============================== =================================
top registers                   622 to 692 ps, mean 641.8 ps
SRAMs                           589 to 693 ps
tile pins                       333.5 ps, registers 626.5 ps
=============================== =================================

The first whole run, with the SRAMs still on their gates' trees, went on
through the stage's repair:

================================ ======================== ========================
Figure                           Designed tree            Ninth tree
================================ ======================== ========================
setup before repair              -325.9 ps, 1,470 ends    -341.9 ps, 1,717 ends
setup after repair               -124.7 ps, 561 ends      -185.2 ps, 1,352 ends
hold endpoints before repair     9,000 and more           12,829
hold after repair                -32.9 ps                 -124.4 ps
hold buffers                     13,825                   18,748
================================ ======================== ========================

The worst setup endpoint before repair was the enable of a clone of the
register file's gate at a tap, ``u_regs_u_regs_gate_u_icg_tap56/ENA``. That
gate clocks 285 registers from x = 23 to 556 um, so its eight clones stand
at every tap and its enable crosses the die. After repair the worst endpoint
was ``so_data[0]``, on the RTL before the select copies of DR-26. The
estimate's insertion stays over the 600 ps target, and the tile's own spread
of 70 ps, and 116 ps over all its registers, leaves the hierarchy's 100 ps
out of reach until the tile's tree is rebuilt (doc/spec.rst, clock budget).


Tile, designed tree
-------------------

The 38 late registers of ``u_update`` hang on six leaves of the age gate
``g_age_gate[1]``. On the routed tile (``build/kfdp_tile/final.odb`` with the
sign-off SPEF at SS) the clock pin of ``u_sxx_line.g_stage[0].value[14]``
switches at 395.6 ps, against 301.8 ps for ``g_stage[1].value[14]`` on a
leaf of ``g_age_gate[3]``. Its path carries five chain buffers, three at the
input of the level-2 buffer ``clkbuf_2_2__f_g_age_gate[1]`` and two at the
input of the leaf ``clkbuf_leaf_7`` below it. That level-2 buffer drives six
leaf buffers and also one register (``g_stage[0].value[0]``), so the leaf
balancing took it for a leaf of one register at 243.7 ps and gave it three
buffers. The six leaves below it had their own chains of two buffers for
their arrival of about 278 ps, and got both delays. The stage's database
(``build/kfdp_tile/cts.odb``) holds the same cells on that path, at 420.4 ps
with placement parasitics, so the ``cts`` stage caused the detour and the
later stages added nothing to it. It was the only buffer of the tile's tree
that clocked registers beside other buffers.

Two more causes held the spread of the other registers at about 55 ps:

* The entry gate's tree (``tile_clk``, 1,798 registers) ended at 331.5 to
  348.0 ps, while no leaf of another gated tree came later than 312.3 ps, so
  it set the window alone. It has four H-tree levels of BUFx12 below its
  root and BUFx8 leaves.
* One BUFx4 in a chain took 22 to 23 ps where the balancing counted 20 ps.
  With whole buffers the chained leaves landed from 10 ps before to 23 ps
  after their target, and the four-buffer chains 20.5 ps after it on
  average.

The chains did not load the branches they hung on, because leaves without
a chain moved by 0.3 ps on average when the first round's chains went in.

Fix
~~~

The tree builder gets BUFx16f beside the other buffers, at the root and on
the H-tree levels, with BUFx12 as its sink buffer
(``flow/kfdp_tile/backend.tcl``). The tile then has 747 leaves instead of
867, and the entry gate's leaves end at 305.1 to 319.6 ps with the same four
levels. The tile balances its leaves in ``flow/kfdp_tile/clock_leaves.tcl``:

* A tree buffer that clocks registers beside other buffers hands its
  registers to a BUFx8 of their own before they get a chain. The final tree
  has no such buffer.
* Each leaf's earliest register is brought to no earlier than a target 22 ps
  below the latest register. The earliest register is taken, not the mean,
  because the leaves of the small gated trees spread their registers over
  up to 12 ps.
* Chains mix BUFx4 and BUFx3, whose stages measured 22.7 and 15.0 ps at SS,
  and take the shortest mix that gives the delay needed. A leaf then lands
  at most about one BUFx3 stage after the target and never before it.
* Two more rounds time the tree again, with the stage delays fitted to the
  first round's chains, and rebuild every chain whose leaf landed outside
  that band.

The trials of the new balancing ran with a ``flow/scripts/cts.tcl`` that
passes the level's ``tree_options`` to the builder and sources the level's
``clock_leaves.tcl`` in place of its own balancing loop.

The window of 22 ps is set by the fast corner. The chains' delay is nearly
all cell delay and shrinks more at FF than the entry gate's tree, whose
long wires do not, so a trial with a 34 ps window read 38.6 ps at SS and
27.8 ps at FF, over the tile's 25 ps share there. A 28 ps window read
31.8 ps at SS and 23.6 ps at FF. The 22 ps window keeps 4 ps of the FF
share for what routing changes. The final trial's log::

    leaf balancing, round 0, clk: 747 leaves, registers from 208.8 to 319.8 ps, target 297.8 ps, stages 23.0 and 15.0 ps
    leaf balancing, round 0: 1508 buffers placed, 0 chains rebuilt, 0 leaves split
    leaf balancing, round 1, clk: 747 leaves, registers from 289.4 to 319.8 ps, target 297.8 ps, stages 22.7 and 15.0 ps
    leaf balancing, round 1: 254 buffers placed, 95 chains rebuilt, 0 leaves split
    leaf balancing, round 2, clk: 747 leaves, registers from 294.8 to 319.8 ps, target 297.8 ps, stages 22.7 and 15.0 ps
    leaf balancing, round 2: 6 buffers placed, 2 chains rebuilt, 0 leaves split

Other changes were tried on the tree alone and left out:

=========================================== ======= ======================
Tree, before balancing                      Leaves  Latest leaf
=========================================== ======= ======================
BUFx12 and BUFx8, as built                  867     348.0 ps
``-sink_clustering_size 16``, 40 um         601     347.3 ps
sink buffer BUFx12                          747     347.3 ps
BUFx16f, and so BUFx16f leaves              595     315.5 ps
BUFx16f, sink buffer BUFx12 (final)         747     319.6 ps
=========================================== ======= ======================

With BUFx16f leaves the entry gate's leaves spread from 285.6 to 315.5 ps,
twice as wide as with BUFx12 leaves. BUFx12 in place of BUFx8 on the 87
latest entry leaves of the first tree moved them 1.7 ps later, because their
inputs load the level above. A target at the mean was not tried, since a
chain can only delay a leaf and the entry gate's leaves lie 43 to 60 ps
after the registers' mean of 288.1 ps on that tree. ``-balance_levels`` and
``-delay_buffer_derate`` were not tried either, because the builder's own
latency balancing is off and the sinks are clustered in one level.

Results
~~~~~~~

Both trials ran the ``cts`` stage on ``build/kfdp_tile/placed.odb`` in a
separate build folder, each with its own copy of the flow. The trial of the
current settings repeats the build's log line for line. Arrivals are read
on each stage's output database, after its repair and detailed placement,
with placement parasitics, at all 7,266 register clock pins, as the mean of
the early and late arrival (late arrivals in brackets):

================================ ======================= =======================
Figure                           Current settings        Final settings
================================ ======================= =======================
SS, minimum and 1st percentile   296.2 and 299.8 ps      294.2 and 295.3 ps
SS, mean                         321.1 ps                306.0 ps
SS, 99th percentile and maximum  347.4 and 397.8 ps      317.3 and 319.8 ps
SS, spread                       101.6 ps (107.0 ps)     25.6 ps (29.0 ps)
FF, minimum, mean and maximum    167.1, 182.0, 224.7 ps  167.7, 176.8, 188.3 ps
FF, spread                       57.6 ps (61.1 ps)       20.6 ps (22.8 ps)
leaves                           867                     747
chain buffers                    1,177 BUFx4             662 BUFx4, 880 BUFx3
clock buffer area                324.3 um2               391.8 um2
hold buffers                     4,334                   4,411
setup after repair, TNS          -5.6 ps, -41.0 ps       -8.4 ps, -47.8 ps
hold after repair                +4.1 ps                 +4.5 ps
stage runtime                    498 s                   515 s
================================ ======================= =======================

The spread at SS meets the tile's 40 ps share and the spread at FF its
25 ps share. The mean arrival fell by 15 ps at SS and 5 ps at FF, against
the current tree that gave 293 ps and 169 ps routed. The final settings ran
twice with the same figures (545 s and 515 s). The
runtimes were read while other sessions ran on the machine.

After repair the worst setup path of the final trial runs from
``u_broadcast/scale[23]``, at 311.2 ps behind a chain of five buffers on a
leaf of ``g_gate[20]``, to ``u_update/rxx_partial_10[32]`` at 302.2 ps. The
chain lies on the launching clock path alone, so its 113 ps take the 5%
late derate, about 6 ps of this path's setup. The current tree's worst path
(-5.6 ps) runs from the multiplier pool to ``u_update``. The tree buffers
and chains take 67.5 um2 more, and the clock power of the wider buffers was
not estimated.

Neither trial ran the global route, the detailed route, the ECO or
sign-off, so the tile's routed spread and insertion, the flat timing over
both levels and the skew at the top are not known for the new tree. The
tile's abstract and the top's balance of its tiles still use the insertion
of the routed tile of commit 711c845.

Top, designed tree in the build
-------------------------------

The ``cts`` stage ran in the build on this session's placement (RTL of
DR-26, the scan stitch by port and the new power grid; flow content of
commit 87bf786), in 1,517 s. The tile's views were those of its layout of
commit b962120 (insertion 293 ps at SS, 169 ps at FF), because the tile's
new leaf balancing has not been routed. Its log and reports read:

================================ ============================== ========================
Figure                           This build                     Ninth tree, build
================================ ============================== ========================
gate clones at the taps          122                            none
leaves before chains             482.1 to 612.6 ps              529.6 to 697.0 ps
leaf chain buffers               1,085 and 32                   none
leaves after chains              547.6 to 612.6 ps
SRAMs                            569.2 to 672.4 ps              -18.3 to +176.5 ps off
tiles' registers / top's mean    627.9 / 626.1 ps               669.4 / 663.8 ps
setup before repair              -383.7 ps, 620 ends            -341.9 ps, 1,717 ends
setup after repair               -109.0 ps, 44 ends             -185.2 ps, 1,352 ends
hold endpoints before repair     2,938                          12,829
hold buffers                     6,954                          18,748
after detailed placement         -111.7 / +0.1 ps, TNS -3.43 ns -188.1 / -128.0 ps, TNS -92.5 ns
================================ ============================== ========================

The SRAM figures are their arrivals at the slow corner against the
registers' mean of 616.5 ps when the chains were built. The worst setup
endpoints are the select copies of DR-26, whose ``so_ready`` path crosses
the spine to copies that the placer spread from x = 194 to 477 um, and
``so_data`` from them; the output stage held at its pins (runs/placement.rst)
is the fix and was committed after this placement. The worst setup before
repair was again the enable of a tap clone of the register file's gate.

Read on the stage's database at SS with placement parasitics (the late
arrival at every register clock pin of the top, in a separate session):

=============================== ===================================
Sinks at SS                     Arrival
=============================== ===================================
top registers                   598.8 to 670.0 ps, mean 627.0 ps
top registers, 1st to 99th      605.0 to 662.1 ps
SRAMs                           581.9 to 678.6 ps
taps                            434.1 to 456.0 ps
tile clock pins                 355.9 to 357.2 ps
=============================== ===================================

The tiles' registers follow from their pins and the tile's own tree. With
the routed tile of commit b962120 (293 ps mean, registers from about 30 ps
before to 86 ps after it) they lie from about 620 to 736 ps, so the
hierarchy would spread about 155 ps and insert about 736 ps. With the
tile's new leaf balancing (306.0 ps mean and 25.6 ps of spread at its own
clock-tree stage) they would lie from about 650 to 676 ps, so the spread
over both levels would be about 97 ps and the insertion about 679 ps, over
the 600 ps target. These are sums of estimates. The port's pin wire and the
trunk's first buffer take 205.5 ps here against 115 ps on the routed top of
commit 711c845.

``make clock-tree-cts``, the flat check over both levels' netlists at this
stage, did not run: the netlist and the placement estimate written from the
stage's database left 876 loaded drivers of the top without parasitics and
1,181 partly annotated, so ``scripts/flat_design.tcl`` stopped, as it must.
Escaping the slashes of the flattened names in the estimate, tried once,
changed neither count and was taken out. The cause has not been found.

Clock pin driver
----------------

The constraints time every input, the clock pins among them, with a
BUFx2_ASAP7_75t_L driver, and at the top that BUFx2 drives the 173 um pin
wire up the middle channel of the south tile row to the trunk's first
buffer. Commit 4e8a9ed gave ``clk`` and ``cfg_clk`` a BUFx16f driver at
both levels. ``signoff run signoff/kfdp_tile.toml --early
build/kfdp_tile/placed.odb`` then failed its sdc check in both modes::

   fail driver/func: clk: driven by BUFx16f_ASAP7_75t_L, and the specification has BUFx2_ASAP7_75t_L
   fail driver/shift: clk: driven by BUFx16f_ASAP7_75t_L, and the specification has BUFx2_ASAP7_75t_L

The specification's port driver (``name = "*"``, at most drive 8) holds
clocks too, so commit 378dbb1 put the BUFx2 back, and the pin wire stays in
the clock budget. A buffer at the pin would need rows in the channel, which
is a placement blockage without rows from the south edge to the spine.
