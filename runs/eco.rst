ECO of the routed tile
======================

The tile's first whole sign-off run (commit 18688a6) missed setup by 6.5 ps
at SS on three endpoints of the broadcast's scale fanout, and found 47 pins
over the 320 ps slew limit at SS. The slew misses sit on four nets, each
driven by a BUFx2 port buffer at the south edge and running about 90 um north
to 21 flip-flop D pins (about 33 fF, of which 24 fF is wire).

Stage
-----

``flow/scripts/eco.tcl`` runs between ``route`` and ``final``. It extracts
the routed tile in a session of its own (``flow/scripts/extract.tcl``),
because extraction rebuilds every wire without the router's patches, and
reads the SPEF back for each corner. It then swaps masters between threshold
flavours of the same cell, which keeps footprint and pins, so no placement or
routing follows:

* the driver of every net over the slew limit
* the slowest cell on the worst setup path, until setup has 5 ps of margin

Each swap is undone if it takes fast-corner hold below +2 ps or slow-corner
hold below where it started. Cells that drive clock nets and registers keep
their masters. Its changes go to ``reports/eco_changes.txt``:

=================== ====================== ========================================
Cell                Swap                   Reason
=================== ====================== ========================================
input3534           BUFx2 L to SL          slew on net3534
input3574           BUFx2 L to SL          slew on net3574
input3525           BUFx2 L to SL          slew on net3525
input3524           BUFx2 L to SL          slew on net3524
u_update/_19316_    OA211x2 L to SL        setup to rxx_partial_10[32]
u_update/_19305_    OR3x1 R to SL          setup to rxx_partial_10[32]
u_update/_19449_    AND3x1 R to SL         setup to rxx_partial_10[36]
u_update/_19324_    OA211x2 R to SL        setup to rxx_partial_10[32]
u_update/_19337_    XNOR2x2 R to SL        setup to rxx_partial_10[37]
=================== ====================== ========================================

Results
-------

From the final stage's report on a fresh extraction:

====================== ============== ==============
Figure                 Before         After
====================== ============== ==============
setup at SS            -6.5 ps        +6.7 ps
hold at SS             +1.8 ps        +1.8 ps
hold at FF             +4.0 ps        +4.0 ps
pins over slew limit   47             9
SLVT share             19.1%          19.2%
clock insertion        293 / 169 ps   293 / 169 ps
====================== ============== ==============

The clock insertion is unchanged, so the top's tree stays balanced. The
tile's LEF is unchanged, and its Liberty views change on the four swapped
port buffers' inputs.

The nine pins left are all on net3534: with the SLVT BUFx2, its wire still
takes the slew at the far flip-flops to 321 to 329 ps. No stronger buffer has
the BUFx2's width, and a BUFx3 or a buffer near the far loads needs placement
and routing. A first ECO that inserted buffers and rerouted incrementally
ended its second detailed-routing pass with 376 violations, 222 of them M1
spacing that did not fall between passes, and was stopped.

A wider buffer
--------------

A draft stage (not in the flow) replaced ``input3534`` on the ECO stage's
output by a BUFx3 SLVT, which left no slew miss on net3534 with the routed
extraction. No row neighbour of the buffer is a filler, so it removed the
nearest run of three fillers, 2.0 um wide, and legalization moved the
buffer 2.3 um into it with every other cell locked. Only ``bc_data[30]`` and
net3534 lost their wires. Detailed routing still revisited the whole tile:
its first pass took 20 minutes and left 386 violations (222 M1 spacing, 136
M2 spacing), the second 359, and the run was stopped. The 222 M1 violations
equal those of the earlier ECO that had removed every filler, so they most
likely appear whenever the router reads the routed database again, and not
from the edit.

The fillers are not the cause. The earlier ECO read 61,179 components into
the router with every filler removed, and the draft 113,936 with all but
three in place, and both first passes ended with 222 M1 spacing markers. The
router's check of the routed database before and after filling
(``route_unfilled.odb`` and ``route.odb``) over the two southern bands of the
tile, 0 to 34.6 um, found the same 111 markers in each, mostly end-of-line
keep-out on M2 and M3 and one M1 spacing. A check of the whole tile in one
call ran out of memory after 19 minutes.

============================ ================ ================
Check                        Unfilled         Filled
============================ ================ ================
markers, 0 to 17.3 um        59               59
markers, 17.3 to 34.6 um     52               52
============================ ================ ================

The draft run again at 6 threads on the ECO stage's output gave the same
first pass (32 minutes, 386 markers: 222 M1 and 136 M2 spacing, 6 M5 spacing,
14 shorts, 5 cut spacing, 3 keep-out).

Its second pass left 359 (222 M1 and 136 M2 spacing, one cut spacing). Of
those markers, 358 name a clock net, mostly the root nets (``clknet_0_*``)
that carry the tree's double-spacing rule, against VDD, VSS or a clock
buffer. The wire check then found 2,227 clock nets with a changed wire
record (segment count or length), and the run stopped on that check.
Whether the router moved those wires or only wrote them anew was not
checked. Rerouting signal nets cannot clear
these markers, and the nine pins stay open.

Clock non-default rules
-----------------------

The markers come from the tree's double-spacing rule, which 90 clock nets
carry (``CTS_NDR_*``). With the rule taken off those nets and no other
change, one detailed-routing pass (``-droute_end_iter 0``; 1 gives two
passes) on the ECO stage's database left no marker, in 11 minutes.

============================= ============== ============= ==============
Database                      Rule           First pass    Second pass
============================= ============== ============= ==============
BUFx3 SLVT draft              kept           386           359
routed input, unchanged       kept           232 at 70%    not run
ECO stage output, unchanged   removed        0             not run
BUFx3 LVT, ``eco`` stage      removed        15            0
============================= ============== ============= ==============

A trial version of the ``eco`` stage, run in a separate checkout and not
in the flow yet, removes the rule before the incremental global route,
lists the nets in ``reports/eco_ndr_nets.txt`` and does not put it back,
because no later stage routes. It compares clock wires and ports by their
sorted shapes and vias, since the router writes every wire record anew. In
the one-pass test and in the stage all 2,227 clock nets and 719 ports kept
their shapes, and the routed input (``route.odb``) and ``final.odb`` hold
the same clock and port shapes.

The SLVT BUFx3 took slow-corner hold at
``u_broadcast/g_z_profile[2].value[30]`` to -2.8 ps on the routed
extraction, so each wider size is tried in RVT, LVT and SLVT order, and the
trial took a BUFx3 LVT. ``make route-tile`` in that checkout rebuilt ``eco`` (2,611 s,
29 minutes of it in detailed routing), ``final`` (159 s) and the GDS, with
clean antennas. From the final stage's report:

====================== ============== ==============
Figure                 Before         After
====================== ============== ==============
setup at SS            +6.7 ps        +6.7 ps
hold at SS             +1.8 ps        -5.6 ps
hold at FF             +4.0 ps        +4.0 ps
pins over slew limit   9              0
clock insertion        293 / 169 ps   293 / 169 ps
====================== ============== ==============

The hold miss is new. The rerouted net3534 reaches the three profile
registers at y = 34 to 43 um with 24 ps of wire delay, where the old
extraction gave 40 ps, and the stage judged hold on that old extraction.
On the final extraction a BUFx3 RVT in the same place leaves no slew miss
(243 ps worst) and +8.2 ps at ``g_z_profile[2]``, so the stage needs an
extraction after routing and a choice of threshold there. Slow-corner hold
would then be +1.4 ps at ``u_broadcast/g_x_profile[1].value[2]``, 0.5 ps
below its old figure, because the first pass redrew signal wires across the
tile and the clock net ``clkbuf_0_u_broadcast/g_gate[1].gated_clk`` gained
0.3 fF of coupling with its own wires unchanged. In a timing session on
the final database and its SPEF, ``input3534`` as BUFx3 RVT and
``input3533`` (the driver of ``bc_data[2]``) as BUFx2 RVT gave setup
+6.7 ps, hold +2.6 ps at SS and +4.0 ps at FF, and no slew miss. Both swaps
keep footprint and pins. They are not in a stage yet, sign-off has not
been run on that database, and the flow's ``eco`` stage is still the one
of commit 46bfadf, so the nine slew pins stay open.

In the flow (commit b962120)
----------------------------

The ``eco`` stage now makes that change and then judges hold again on an
extraction of the routed wires. A cell on a path under the hold floor moves
to the next slower threshold while setup stays at its margin and no slew
miss appears. On the tile it took ``input3534`` from BUFx3 LVT to RVT and
``input3533`` from BUFx2 LVT to RVT. The stage ran on 6 threads, which the
Makefile now fixes for it, and ``make route-tile`` rebuilt ``eco``,
``final`` and the GDS in a separate build folder. The stage's summary:

====================== ============== ============== ==============
Figure                 Before         Routed         After swaps
====================== ============== ============== ==============
setup at SS            -6.5 ps        +6.7 ps        +6.7 ps
hold at SS             +1.8 ps        -5.6 ps        +2.6 ps
hold at FF             +4.0 ps        +4.0 ps        +4.0 ps
pins over slew limit   47             0              0
routing violations     n/a            0              0
====================== ============== ============== ==============

The final stage read the same figures on its own extraction, with no
electrical violation and the clock insertion at 293 and 169 ps. The
results were copied into the main build folder, where ``make route-tile``
found every stage up to date, and the tile's views were written again.

ECO of the routed top
=====================

``flow/kfdp_top/eco.tcl`` runs between the top's ``route`` and ``final``
stages (commits 349f67c and 25aaf87). It extracts the routed top in a
session of its own and reads the SPEF back for each corner, then swaps
masters between threshold flavours of one cell only, so nothing is placed
or routed again. Clock drivers, registers and held cells keep their
masters. In each pass it swaps the slowest stage of every failing
endpoint's worst path, times the design once and undoes any swap that lies
on a path now under a floor:

* setup passes swap to SLVT while hold stays above its starting worst
  slack at each corner and the SLVT share under 27% (limit 28%)
* hold passes swap to the next slower flavour while setup stays above its
  level after the setup passes and no pin goes over the slew limit

OpenROAD's ``repair_timing -setup -sequence vt_swap`` crashed
(segmentation fault in ``rsz::RepairSetup::repairSetup_Legacy``) on the
routed tile's database, which is why the swaps are chosen in the script.

Trials before the top was routed, outside the build:

============================================ ================== ==================
Database                                     Before             After
============================================ ================== ==================
routed tile, extracted (commit b962120)      setup -6.5 ps      +6.7 ps, 6 swaps
top, eighth tree, placement parasitics       setup -325.3 ps    -196.6 ps
  same, TNS                                  -102.4 ns          -37.3 ns
  same, hold (slow / fast)                   -181.1 / -227.3 ps -184.1 / -227.3 ps
  same, SLVT share                           14.0%              15.0%
============================================ ================== ==================

On the top 1,561 setup swaps and 818 hold swaps were made. The hold swaps
did not move the worst hold paths (why was not read from the paths), and
slow-corner hold fell by 3.0 ps, which no floor in the hold passes guards. 

Results on the routed top (ninth tree)
--------------------------------------

The stage ran on the routed ninth tree (flow of commit 5024d45 and later,
whose ECO script is that of commit 25aaf87). From its summary, on the
extraction of the routed input:

==================== ================= =================
Figure               Before            After
==================== ================= =================
setup at SS          -270.6 ps         -270.6 ps
TNS at SS            -175.4 ns         -69.1 ns
hold at SS           -45.8 ps          -45.8 ps
hold at FF           -43.3 ps          -43.3 ps
pins over slew limit 940               932
SLVT share           13.5%             14.7%
==================== ================= =================

Six setup passes made 2,747 swaps and four hold passes 1,100, none undone
by a floor (3,847 changes in ``reports/eco_changes.txt``). The worst setup
path, ``u_output/out_ptr`` to ``so_data[473]``, did not move: every cell on
it is already SLVT. Its launch clock reaches ``out_ptr`` at 774.8 ps, behind
the output unit's clock gate ``u_output/u_gate``, on a branch that carries
eleven of the tree builder's delay buffers (``delaybuf_37_clk`` to
``delaybuf_49_clk``, ``delaybuf_115_clk`` and ``delaybuf_116_clk``, some of
them shared with other branches). The worst hold paths did not move either.

The SPEF read back lacks four nets that setup repair made when it cloned
the register file's clock gate (``clonenet_1_u_regs/regs_clk``,
``clonenet_2_u_regs/regs_clk``, ``clone_1_u_regs/u_regs_gate.u_icg``,
``clone_2_u_regs/u_regs_gate.u_icg``): their names hold a ``/`` at the top
level, which the SPEF reader takes as a hierarchy divider (STA-1650, 80
warnings). Those nets are timed without parasitics in this stage and in
the final stage.

Hold buffers on the routed top (trial)
--------------------------------------

The ECO stage's threshold swaps leave hold at -45.8 ps (SS) and -43.3 ps
(FF). In the top's second whole run the fast corner has 3,239 hold misses:
1,940 at D pins, 1,106 at SI pins and about 190 at SRAM and tile pins, in
``u_feeder_east`` (1,189), ``u_output`` (961), ``u_coef`` (618),
``u_feeder_west`` (383) and ``u_input`` (71). Of them 2,912 miss by less
than 20 ps. The worst is a scan link from ``u_feeder_west/far_x[148]``'s QN
straight to the SI pin of ``u_feeder_east/g_lane[0].u_lane/result_q[85]``,
whose capture clock passes the east feeder's output gate and arrives
140 ps after the launch clock. No cell on such a path can be slowed, so a
fix needs new cells.

A trial script, run outside the build on a copy of the ECO stage's output
(layout of commit 89c05f5) at 4 threads, put one RVT BUFx2 (the cell of the
earlier stages' hold repair) in front of every register or macro pin under
+3 ps at either corner whose setup slack at SS was at least 40 ps, and
timed the design again, four rounds in all. The new wires were not
extracted, so these figures judge the buffers by their pin loads:

===== ===================== ======== ================= =================
Round Pins under +3 ps      Buffers  Hold at SS after  Hold at FF after
===== ===================== ======== ================= =================
0     4,464                 4,464    -16.7 ps          -32.7 ps
1     1,803                 1,803    +3.2 ps           -21.6 ps
2     409                   409      +3.2 ps           -10.4 ps
3     22                    22       +3.2 ps           +0.7 ps
===== ===================== ======== ================= =================

No pin was left for its setup slack, and setup stayed at -270.6 ps (SS).
The script then removed the 373,973 fill cells, legalized the 6,698
buffers with every other cell locked (no failure, largest move 6.8 um),
took the clock nets' double-spacing rule off as the tile's ECO does, and
routed the 10,890 changed nets incrementally. The detailed router's first
pass reported 571 violations at 10% after 4 minutes, at 18.9 GB. The run
was stopped there, because beside the top's sign-off run the machine had
9 GB of memory left. A second attempt on the saved legalized database, at
10 threads after the sign-off run, reached 60% of its first pass with
8,609 violations after 11 minutes (15.7 GB) and then stopped on an error,
``[ERROR DRT-1231] Pin u_output/g_ring\[0\].entry\[87\]$_DFF_P_/SE does
not have access point`` (1,542 s in all). The earlier version of this
record said it was stopped to land the session; its log shows that it
stopped on the error.

The SE pin belongs to a scan flip-flop whose net was not among those
routed again; a new buffer, ``eco_hold_4885``, abuts the cell on its west
side, where a fill cell stood, and an older hold buffer abuts it on the
east. Three more trials were run on that database, outside the build:

============================================= =====================================
Trial                                         Result
============================================= =====================================
buffers legalized again with one site of      the incremental route stopped on the
padding on each side (largest move 7.6 um),   same DRT-1231 at the same pin, at 60%
6 threads                                     of its first pass (8,857 violations)
``pin_access`` alone on that database,        every signal pin of every placed cell
then a count of pins without a preferred      has an access point, that SE pin
access point                                  included (0 missing)
every signal and clock wire removed and the   global route without overflow; first
design routed again in full (global and       pass 51,181 violations (the route
detailed), 7 threads                          stage's own: 51,007), second pass at
                                              90% with 10,582; stopped by the
                                              memory watch beside the sign-off run
============================================= =====================================

So pin access finds the pin, its net kept its wire and was not among the
nets routed again, and the incremental route still stops on it; why, was
not found. Routed in full, the buffered database's first pass came within
0.4% of the route stage's on the unbuffered one, but whether its passes
converge has not been seen. Hold buffers are not in the flow.

A second full route of the same database, at 12 threads with nothing
heavy beside it, gave the same counts at every step of the first two
passes, and ended its second pass with 8,172 violations, against the route
stage's 7,863 at that point (its third pass took that to 5,515 and its
eighth to 0). It was stopped at the start of its third pass, after 1 h 26
min, to land the session, at a peak of 19.6 GB. So whether the buffered
route reaches zero, and what hold reads on its extraction, is still not
seen.

A draft of the stage that this would become, with the threshold swaps, then
the hold buffers, then a full global and detailed route, was written outside
the repository and has not run in the build; the scripted hold stage that
replaces it is recorded below.

Hold buffers in the ECO stage
-----------------------------

``flow/kfdp_top/eco_hold.tcl`` puts the hold buffers of the trial above
into the ECO stage. ``flow/kfdp_top/eco.tcl`` sources it after the
threshold swaps, so it times on the same extraction of the routed input.
It runs these steps:

1. Clock nets lose their non-default rule, as on the tile (the routed top
   carries none, so ``reports/eco_hold_ndr_nets.txt`` is empty), and global
   routing starts in incremental mode.
2. Each round puts an RVT BUFx2 in front of every register or macro pin
   under the hold target at either corner whose setup slack at SS leaves
   room for it, and times the design again.
3. Fill is removed and the buffers are legalized with every other cell
   locked. The changed nets lose their wires and the incremental global
   route ends.
4. Pin access runs once, and detailed routing (``-no_pin_access``) gets a
   limited number of passes. When the router stops with DRT-1231, the wire
   of the net on each pin that it names is removed and the route starts
   again. After the last retry, or with violations left, every signal wire
   is removed and the design is routed again on the guides that the global
   router left, without a new global route.
5. Antenna repair follows, then a check that every net is routed, and fill.
   The stage fails if the router's report holds any violation.

====================================== ==============
Setting                                Value
====================================== ==============
hold target, either corner             +3.0 ps
setup slack at SS that a buffer needs  40 ps
buffer rounds                          at most 6
incremental routing passes             12
DRT-1231 retries for each route        3
antenna rounds                         at most 3
====================================== ==============

The top's ``eco`` rule in the Makefile now depends on ``eco_hold.tcl`` and
runs on 6 threads. Pin access runs apart from the routes because it takes
22 minutes on the top and a retry changes no cell.

Run on the routed top
~~~~~~~~~~~~~~~~~~~~~

The stage ran outside the build on a copy of ``route.odb`` from the route
stage of the flow of commit 89c05f5, with the scripts of commit 807f837
and this stage, in the environment of the Makefile's stage recipe, at 6
threads. Extraction and the threshold swaps took 10.7 minutes and made the
same 3,847 swaps as before. The buffer rounds, on pin loads:

===== ================= ======== ================= =================
Round Pins under +3 ps  Buffers  Hold at SS after  Hold at FF after
===== ================= ======== ================= =================
0     4,464             4,464    -16.7 ps          -32.7 ps
1     1,803             1,803    +3.2 ps           -21.6 ps
2     409               409      +3.2 ps           -10.4 ps
3     22                22       +3.2 ps           +0.7 ps
4     1                 1        +3.2 ps           +3.0 ps
5     0                 0        +3.2 ps           +3.0 ps
===== ================= ======== ================= =================

No pin was left for its setup slack, and setup stayed at -270.6 ps (SS).
The 6,699 buffers were legalized without a failure (largest move 7.6 um),
and 10,891 nets lost their wires. Pin access found an access point for
every pin (``#stdCellPinNoAp = 0``). The router then stopped twice:

.. code-block:: text

   [ERROR DRT-1231] Pin u_output/g_ring\[0\].entry\[87\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_feeder_west/g_lane\[0\].u_lane/result_q\[81\]$_DFF_P_/SE does not have access point

======= ======== ======================== ==========================================
Attempt Time     Violations after passes  End
======= ======== ======================== ==========================================
1       1,448 s  none finished            DRT-1231 at 60% of the first pass (5,956)
2       3,317 s  15,754, 7,911            DRT-1231 at 10% of the third pass (7,912)
3       2,088 s  17,732                   stopped by hand at 10% of the second pass
======= ======== ======================== ==========================================

Both pins are SE inputs of scan flops, on nets of the scan-enable tree
(``scan_en_buffered_tree_0_356_net``, ``scan_en_buffered_tree_0_341_net``)
that kept their wires, and the retry removed those wires. A retry starts
again from the first pass, because the router writes its wires to the
database only when it ends. For comparison, the route stage's full route
left 51,007 and 7,863 violations after its first two passes and reached
zero after its eighth. At 10% of their first pass the three attempts had
422, 6,378 and 8,334 violations, so a route after a stop in the same
session starts worse. Why was not found.

The incremental route did not converge in this run. It was stopped after
2 h 29 min of the stage (8,941 s), so neither the fallback, antenna repair,
fill and the final check nor timing on an extraction of the buffered top
were reached. The ECO stage's figures below are those of its summary on
the extraction of the routed input:

==================== ================ ====================
Figure               ECO stage        With hold buffers
==================== ================ ====================
hold at SS           -45.8 ps         +3.2 ps (pin loads)
hold at FF           -43.3 ps         +3.0 ps (pin loads)
setup at SS          -270.6 ps        -270.6 ps (pin loads)
routing violations   0                not converged
==================== ================ ====================

The run used a stage that failed after four retries in all. The limit now
applies to each route, and an incremental route that reaches it falls
back to the full route. That logic was checked only on the flow's small
``gcd`` example with DRT-1231 raised by hand four times, where the full
route on the kept guides of 404 signal nets ended at zero violations in
four passes. Sign-off, the shift mode and the clock wires' shapes were not
checked on any database of this stage.

Tile with the new leaf balancing
--------------------------------

The tile of commit 378dbb1's flow, with the leaf balancing of its tree, was
routed in 8,353 s at eight threads. Its ECO stage then stopped twice. The
first run destroyed the fillers of one run twice, when two wider drivers
beside each other took the same run (``ODB-0362`` on a freed instance), and
commit 99e59dc drops a run from the list once it is taken. The second run
got past that point and stopped in the incremental route::

   [ERROR DRT-1231] Pin u_broadcast/g_x_profile\[6\].value\[4\]$_DFF_P_/SE does not have access point

This is the same stop as in the top's ECO route, again on a scan flop's SE
pin, and the tile's ECO has no retry for it. The tile therefore has no final
database of the new tree, and its abstract and sign-off are still those of
commit b962120.

Tile with the new leaf balancing, routed again
----------------------------------------------

The tile was built again from synthesis with the DRT-1231 retry of commit
14a409c (route 3,822 s at eight threads). Its ECO swapped 24 cells and
widened three input buffers for 52 slew misses on the broadcast data nets
(the worst ``u_broadcast/scale[11]`` D pin at 361.3 ps against 320 ps). The
incremental route stopped once on DRT-1231, at the same SE pin, and the
retry then left 27 violations after 45 passes. The full route on the kept
guides left the same 27 (21,357 after its first pass), all shorts and
spacing faults of the three rerouted nets, and it changed the wires of 38
clock nets, so the stage failed on its held clock wires::

   incremental route 2: 897 s, violations after each pass: 118 39 28 27 27 27 ...
   full route 1: 2342 s, violations after each pass: 21357 2625 1848 134 33 29 29 27 27 ...
   clock nets changed 38, ports moved 0

The global-route stage had read no slew miss, so the routed wires of those
nets were at least 13% slower than their global routes. Commit 16b4e6f
repairs slew there with a 20% margin. On the tile built again with it
(route 3,996 s at twelve threads, 0 violations), the ECO found no slew miss
and made 13 threshold swaps with no routing:

==================== ================ ================
Figure               Routed           After the ECO
==================== ================ ================
setup at SS          -3.7 ps          +5.3 ps
hold at SS           +6.4 ps          +6.4 ps
hold at FF           +5.2 ps          +5.2 ps
slew misses          0                0
==================== ================ ================

The figures are the stage's own, on its extraction of the routed input.
``block_insertion`` of the final database is 282 ps at SS and 166 ps at FF.
The DRT-1231 retry and the full-route fallback have run once on the tile,
where the fallback did not converge, and not on a route that they mended.

Top of commit 82ef91c, with the trunk balanced on its routes
------------------------------------------------------------

The ``eco`` stage of commit e26f9ea ran on the top built again on the new
machine (runs/clock_tree.rst), whose ``route`` stage took 2,609 s at 14
threads: the router's violations read 48,969, 7,572, 5,087, 123, 17, 10, 9,
9 and 0 after its nine passes, with 2,437,138 um of wire, 1,599,749 vias, no
antenna violation and 371,649 filler cells. The figures below are the
stage's own (``reports/eco_summary.txt``), on its extraction of the routed
input, at 6 threads.

The trunk's eight taps, as the stage found them on the routed wires, read a
mean register clock arrival of 596.7 to 645.5 ps at SS and 330.5 to
364.5 ps at FF, the west taps ``clock_trunk_3_0`` to ``3_3`` the earliest.
``eco_clock.tcl`` put nine buffers in chains in front of seven taps (two
BUFx4 in front of ``3_0``, BUFx4 and BUFx16f in front of ``3_2``, one buffer
in front of ``3_1``, ``3_5`` and ``3_7``), after which the taps read 635.2
to 647.7 ps at SS and 350.5 to 358.1 ps at FF, 12.5 and 7.6 ps apart.

================================ ========= ========= ========= ========
Step                             Setup SS  Hold SS   Hold FF   Slew
================================ ========= ========= ========= ========
routed input                     -97.1     -6.7      -24.3     1,070
taps balanced (9 buffers)        -101.3    -8.4      -24.3     1,070
1,047 setup swaps (6 passes)     -100.2    -8.4      -24.3     1,069
82 hold swaps (3 passes)         -100.2    -8.4      -24.3     1,069
slew repair                      -100.2    -8.4      -24.3     98
1,809 hold buffers (4 rounds)    -100.2    +4.2      +1.4      n/a
================================ ========= ========= ========= ========

Setup TNS went from -11,085 ps on the routed input to -17,231 ps with the
taps balanced and -1,070 ps after the swaps. The SLVT share is 14.5%. The
slew repair, with the test enables' case analysis lifted, added 277
buffers and resized 94 cells, and left 98 pins over the limit. The worst
setup path after it is the register file's decoded enable from
``u_regs/access_addr[0]``, clocked at tap ``3_1``, to the clock gate
``u_regs_u_regs_gate_u_icg_tap51`` at tap ``3_7``: 155.7 ps in one
BUFx16f wire across the spine and a clock-gate setup of 81.5 ps, with the
gate's clock 260 ps ahead of its registers. The next are the second gate
at tap ``3_3`` (-64.4 ps) and the output registers behind
``u_output/read_ptr`` (-55.6 ps). No threshold swap mends a path of that
kind.

The new cells' 3,632 nets were then routed again. The incremental route
stopped on DRT-1231 in each of its first attempts, each time at the SE pin
of a different register on a scan-enable net that the slew repair had
changed (``scan_en_buffered_tree_0_161``, ``_487``, ``_404``), after 302,
355 and 557 s. The fourth attempt reached 14,860 and 8,984 violations
after its first two passes and stopped on DRT-1231 at the SI pin of
``u_feeder_east/g_lane[0].u_lane/beat_first[1]`` after 1,649 s, so the
stage removed all 130,635 signal wires and began the full route on the kept
guides, whose first pass left 62,368 violations. That route was stopped in
its second pass, after the four incremental attempts had taken 2,863 s,
so that the session could end between runs; the stage wrote no database, and the top
of this RTL has no final database, GDS or sign-off run.

Each retry removes the wire of the net on the pin that the router names,
which leaves that pin's access as it was, and the next attempt stopped at
another register's scan pin, three of four on nets that the slew repair
had changed. Whether those pins lost their access points to the new cells
legalized beside them, and whether pin access run again before a retry
would mend it, was not looked into. The full route at six threads would
take about as long as the route stage at fourteen, or longer.

Top of commit 82ef91c, ECO routed in full (commit b0b7d0d)
----------------------------------------------------------

The stage of commit f04c82c changed only the route of the new cells: after
the edits and their incremental global route, it ran pin access, removed
every signal wire (130,638) and routed the design in full on the guides
that the global router kept. Before that, pin access was run again on the
unchanged routed top in a scratch session: it moved 0 of 455,752 pins'
preferred access points (13,106 pins, all of them macro pins, have none).
In the ECO 68 pins' points moved, all on nets that were unrouted at that
moment, and an incremental route of the new nets at 12 threads still
stopped on DRT-1231 after 208 s, at ``u_input/g_ring[3].entry[470]/SE``,
a pin with one preferred access point. So access points moved by the new
cells do not explain the stops. The retry's old message "wire removed"
was printed whether or not the named net had a wire; it now says which.

That full route took 2,190 s at 12 threads and ended with no violation
(53,409, 5,253, 3,045, 68, 14, 8, 8 and 0 after its passes), but the stage
then stopped on ``design_is_routed``. The stage had started the global
router's incremental mode (``global_route -start_incremental``) only after
the trunk balance and the slew repair, so the nets of their 9 and 277 new
buffers had no guides unless legalization later moved a cell on them, and
the detailed router leaves a net without guides unrouted. A scratch session
on ``route.odb`` showed it: a buffer net made before
``-start_incremental`` still had no guides after ``-end_incremental``, and
one made after it had them. Commit b0b7d0d starts the incremental mode
before the trunk balance, and the stage now counts the signal and clock
nets of two or more pins without guides ahead of the detailed route and
stops if there is one; that count named the first net in the scratch
session and read 0 on ``route.odb`` and in the stage's run below.

With commit b0b7d0d the stage, from ``route.odb`` at 12 threads, took
3,625 s. Its edits and their figures are those of the earlier run above
(9 trunk buffers, 1,129 threshold swaps, 277 slew buffers and 94 resized
cells, 1,809 hold buffers in 4 rounds, setup -100.2 ps at SS, hold +4.2 ps
at SS and +1.4 ps at FF on the routed input's extraction). No net lacked
guides. The stage removed 127,740 signal wires (the incremental global
route had already removed those of the nets on swapped cells) and the full
route took 2,680 s, with 53,965, 5,559, 3,123, 105, 5 and 0 violations
after its passes, 2,434,179 um of wire and 1,547,097 vias. No antenna
violation was found, and 372,053 filler cells went in. The ``final`` stage
(301 s) read, on its own extraction of the routed ECO:

============= ========= =========
Corner        Setup     Hold
============= ========= =========
SS            -100.6    -7.5
FF            +153.0    -7.0
============= ========= =========

with a setup TNS of -825.2 ps at SS. Hold is 11.7 ps (SS) and 8.4 ps (FF)
below the stage's own figures, which timed the new nets on pin loads over
the routed input's extraction. Which paths lost it was not read here. A
second hold round on this database needs another route, and has not been
run.

Tile master of the routed tile (commits b642a7e and 530c273)
-----------------------------------------------------------

The top was floorplanned against the placed tile's abstract, and its
database kept that abstract's obstructions (x 0.540 to 67.716 um, y up to
172.283 um, on M1 to M6 and the six threshold layers) through every later
stage, while the routed tile's abstract, which sign-off reads, covers
x 0.247 to 67.739 um and y up to 172.319 um. The route of commit b0b7d0d
put an M3 wire of ``net16620`` at x = 135.369 um over ``u_tile_4``
(placed at x = 135.072 um), inside the new obstruction and outside the old
one, and sign-off found it as a short into the tile (runs/signoff.rst).

Commit b642a7e makes the ECO stage add each obstruction of the tile's
present LEF that the master lacks, before any route, after checking that
every old obstruction lies inside a new one on its layer; its stamp hashes
the LEF. OpenDB cannot remove an obstruction from a library cell
(``dbBox_destroy`` left it in place in a scratch session), and
``signoff run --only macros`` on a database with both sets still counted
12 differences. Commit 530c273 adds a ``master`` stage after the ECO that
reads the LEF under another library name, swaps the eight tiles to it,
removes the old library, reads the LEF again under its own name, swaps
back, and checks the master's obstructions against the LEF. On
``route.odb`` in a scratch folder it swapped 8 instances with 12
obstructions and ``signoff run --only macros`` passed on its output
(15 of 15, 412 s); with a LEF whose pin was renamed it stopped at the
first swap. The ECO's step, run on ``route.odb`` in a scratch session,
added 12 boxes, added none when run again, and stopped on a LEF with a
narrower obstruction and on a malformed RECT line.

The ECO stage of commit b642a7e, from ``route.odb`` at 12 threads, took
3,335 s; its edits and their figures are those of the run of commit
b0b7d0d above, with the line ``tile master: 12 obstructions, 12 in the
tile's LEF, 12 added`` ahead of them. The full route took 2,432 s, with
53,720, 5,253, 2,915, 127, 4, 2 and 0 violations after its passes,
2,434,250 um of wire and 1,548,319 vias; no antenna violation, 372,053
filler cells. The ``master`` stage (12 s) swapped the 8 tiles, and the
``final`` stage (254 s) read, on its own extraction:

============= ========= =========
Corner        Setup     Hold
============= ========= =========
SS            -104.7    -6.9
FF            +153.0    -6.1
============= ========= =========

with a setup TNS of -958.2 ps at SS. The netlist that the final stage
wrote is the same file as that of the run of commit b0b7d0d (same
SHA-256), since only the route differs.
