Global routing of the tile
==========================

The ``groute`` stage (``flow/scripts/groute.tcl``) routes the tile on M2 to
M6 after the clock tree. Detailed routing starts only from a global route
without overflow, so the tile has not been detailed-routed yet.

First route
-----------

On the tile of commit 7d8a016 (placement density 0.72, chains by leaf,
4,699 hold buffers) the first global route at the platform's derating of
0.25 ended with::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        273774   133611     48.80%        9 /  1 /  1465
    M3        407127   275740     67.73%        1 / 18 / 10682
    M4        308782    69338     22.46%        6 /  2 /   620
    M5        300219   112126     37.35%        0 / 16 /  8698
    M6        189154    10901      5.76%        4 /  1 /   284
    Total    1479056   601716     40.68%       20 / 38 / 21749

The stage's rounds of overflow repair ran for 40 minutes, disabling the
non-default rules of the clock nets one by one, without converging, and were
stopped. The same database routed with no derating still left 5,717 of
overflow (3,284 on M3, 2,319 on M5), and with 0.10 left 12,764, so the
derating was not the cause. Removing every clock net's non-default rule took
the overflow from 21,749 to 16,849.

The congestion report, summed over gcells, put 93% of the overflow within
50 um of the south edge, which carries every signal pin, and 77% within the
east 18 um. That corner held 6,117 instances: 1,833 of the multiplier pool,
1,571 of the broadcast registers and their read multiplexers, 1,108 hold
buffers, 730 clock cells (balancing buffers, leaf buffers and the tree
builder's dummy loads) and 237 port buffers. The broadcast pins lie at the
east end of the pin row.

Second route
------------

Commit f771606 placed the tile at a density of 0.62, built the tree without
dummy loads and derated routing by 0.15. The first global route left 11,191 of
overflow, M3 6,048 and M5 4,583. By 8 x 10 um region (x across, y up from the
pin edge):

====== ===== ===== ===== ===== ===== ===== ===== ===== =====
y \\ x  0     8     16    24    32    40    48    56    64
====== ===== ===== ===== ===== ===== ===== ===== ===== =====
40     0     0     0     0     0     0     0     1,160 0
30     0     0     0     0     0     0     0     378   0
20     0     0     0     0     0     0     0     248   261
10     498   291   9     0     0     93    498   1,826 1,013
0      981   756   317   6     16    306   1,334 2,056 658
====== ===== ===== ===== ===== ===== ===== ===== ===== =====

Rows above 50 um had less than 5 each. The overflow is now along the whole
pin edge, where the 717 signal pins enter and their port buffers sit, and in
the broadcast column at the east end. The repair rounds again did not
converge and were stopped.

Third route
-----------

The tile's floorplan now holds cells to 40% of the 10 um along the pin edge
and to 50% of the broadcast corner (``flow/kfdp_tile/floorplan.tcl``, commit
77d60d9). The keep-outs shape global placement only, because legalization and
the legality check refused the taps under them, and are removed once it has
run. The placed tile meets setup (worst slack +7.2 ps) at 63.9% utilization.

On that placement the tree of commit 80eef53 and the ``groute`` stage gave:

========================== ==================== ====================
Figure                     Clock tree           Global route
========================== ==================== ====================
Overflow                   n/a                  0 after 2 rounds
Setup WNS, TNS             -5.6 ps, -41.0 ps    -1.1 ps, -1.4 ps
Hold WNS (fast corner)     +4.1 ps              +8.8 ps
Hold buffers               4,334                121 more
========================== ==================== ====================

The global route's log::

    overflow after global routing: 0

Detailed routing of this database was started (``make route-tile``) and had
not finished when these records were written, so the tile has no DRC count,
GDS or sign-off run yet.

With the congestion cleared, the next fixes are for the tree: the leaf
balancing overshot, taking the latest leaf from 348.0 to 393.4 ps, and
``report_clock_skew`` still gives 270 ps between single register pins.

Top, first global route
-----------------------

The top's ``groute`` stage on the clock tree of commit 2cb7905 spent 22
minutes in pin access, then global routing dropped the double-spaced rule of
one clock root net at a time (GRT-0273, 16 nets in 40 minutes), each with
another round of overflow iterations, and was stopped before it printed a
congestion total. The same database, with the non-default rules of its 307
nets removed, was routed in a session of its own with the stage's layers and
adjustment and two overflow iterations, the commands that
``scripts/congestion.tcl`` holds (``make congestion-top``). Its global route
took 2 minutes 51 seconds:

====== ========== ========== ======== ========
Layer  Resource   Demand     Usage    Overflow
====== ========== ========== ======== ========
M2     3,488,695  591,106    16.9%    277
M3     4,436,698  1,172,823  26.4%    255
M4     3,403,219  789,054    23.2%    4,580
M5     3,669,278  744,264    20.3%    198
M6     2,711,294  717,509    26.5%    2,219
M7     2,726,100  192,626    7.1%     135
Total  20,435,284 4,207,382  20.6%    7,664
====== ========== ========== ======== ========

Usage is low overall, and the overflow is local. Summed over 40 um squares
of its 5,697 congested cells (``scripts/congestion_squares.py``, 7,630 in
all), nearly all of it lies at the spine's height
(y from 160 to 280 um) in the two ends, between the SRAM columns and the
outer tile columns:

=============== =============== ========
Square x (um)   Square y (um)   Overflow
=============== =============== ========
440-480         200-240         1,460
120-160         240-280         997
440-480         160-200         836
80-120          200-240         763
440-480         240-280         720
480-520         200-240         564
480-520         240-280         494
120-160         200-240         360
=============== =============== ========

The spine between the tiles, where DR-7 expected the cuts to crowd, shows
no square above 70. The crowding is where each feeder's lanes sit beside
its SRAMs, mostly on the east-west layers M4 and M6. In the west end the
SRAMs stand in four columns 16.7 um wide with 9.5 um between them, in three
rows at y from 50 to 134, 181 to 265 and 315 to 399 um, so the middle row
fills the spine's band (173 to 274 um) and the lanes' logic and the spine's
east-west wires share the gaps between columns. The east end mirrors it.

The top's tree now gets no non-default rule (commit dc598ce). The ends'
floorplan is not changed yet: moving the middle row of SRAMs out of the
spine's band needs a new macro placement and every later stage, so the
overflow in the ends is open.

Top, spine's band free
----------------------

With the ends' SRAMs out of the spine's band (commits d9896e0 to 0ebe7ae,
``runs/placement.rst``) and the tree of that placement, the ``groute``
stage's first global route, with the stage's layers and an adjustment of
0.25, left no overflow. It took 8 minutes 41 seconds after pin access:

====== ========== ========== ======== ========
Layer  Resource   Demand     Usage    Overflow
====== ========== ========== ======== ========
M2     3,479,435  673,700    19.4%    0
M3     4,425,097  1,298,305  29.3%    0
M4     3,396,245  850,575    25.0%    0
M5     3,663,013  760,972    20.8%    0
M6     2,707,658  567,754    21.0%    0
M7     2,722,470  104,632    3.8%     0
Total  20,393,918 4,255,938  20.9%    0
====== ========== ========== ======== ========

The DR-7 cut at the spine, with 143,087 nets routed over 2.71 m of wire,
leaves every layer under 30% used, so the spine carries its east-west
buses with room to spare.

The stage's setup repair on global-route parasitics took the worst slack
from -372.7 to -270.7 ps (4,749 endpoints still failing, most of them the
stream ports' paths and scan inputs in the func mode), and its hold repair
then started on 4,737 endpoints, the worst -126.9 ps on a scan input. That
repair ran for over three hours without a progress line and was stopped
once the tile's ECO stage (commit b962120) had changed the tile's views,
against which the top's tree is balanced. The stage wrote no summary, and
detailed routing of the top has not started.

Top, output stage at the east end (commit a7cec08)
--------------------------------------------------

The ``groute`` stage on the sixth tree (runs/clock_tree.rst) took 14
minutes 45 seconds for pin access, and its first global route ran its ten
extra rounds for 61 minutes and left an overflow of 16,063:

====== ========== ========== ======== ========
Layer  Resource   Demand     Usage    Overflow
====== ========== ========== ======== ========
M2     3,473,258  1,040,621  30.0%    5,527
M3     4,425,097  1,633,822  36.9%    171
M4     3,396,245  1,200,951  35.4%    6,876
M5     3,663,013  1,041,280  28.4%    129
M6     2,707,658  797,547    29.5%    3,331
M7     2,722,470  223,983    8.2%     29
Total  20,387,741 5,938,204  29.1%    16,063
====== ========== ========== ======== ========

The wire grew from 2.71 m to 3.79 m over 157,483 nets. Summed over 40 um
squares (``scripts/congestion_squares.py``), the overflow lies at x = 360
to 480 um, from y = 40 to 320 um, the worst squares at x = 400 to 440 um
and y = 120 to 280 um: the cut between the last tile column and the east
end, in the spine and over the tiles beside it, nearly all of it on the
horizontal layers. The cause read from the netlist, not measured net by
net: the output stage of the ``resize`` stage moved the ring's read
multiplexers east with the output registers, so each of the 512 bits
brings the wires of its four ring entries, 2,048 in all, across that cut,
where the 512 ``so_data`` wires crossed it before. The stage
was stopped after this first route, before its repair, and detailed
routing did not start.

Top, global routes of the eighth tree (commits 819c4b2 and bc40329)
-------------------------------------------------------------------

The ``groute`` stage of commit 819c4b2, on the eighth tree
(runs/clock_tree.rst), routed 149,777 nets in 5 minutes 55 seconds with no
overflow (2.72 m of wire). Setup repair on the global routes went from
-421.7 ps (the worst ``u_tile_3/rst_n``) to -225.8 ps with 1,799 endpoints
failing, and hold repair on placement parasitics from 4,737 endpoints at
-227.3 ps to +4.0 ps with 30,321 buffers (+1.4% area). The incremental
route that was to take those buffers then crashed the tool: a segmentation
fault in the global router's dirty-net callback
(``grt::GlobalRouter::addDirtyNet``) during detailed placement.

Commit bc40329 legalizes the cells on their own after hold repair and
routes every net again. In that run the repairs gave the same figures, and
the second full route (180,378 nets, 2.90 m of wire) ran its ten extra
rounds in 19 minutes and left an overflow of 910. Summed over 40 um squares,
772 of the 776 overflow in the congestion report lie in one square, x = 120
to 160 um and y = 160 to 200 um, in the spine's west half. Which cells fill
that square was not read. The stage then stopped at its parasitics
estimate (EST-0005: the router gives no parasitics for a route with
overflow), so it saved nothing.

The worst hold paths behind the 30,321 buffers run from the tiles into the
top's registers, and the clock-tree stage's hold report shows a clock
detour that puts the top's registers behind the tiles at the fast corner
(runs/clock_tree.rst); how many of the buffers it accounts for was not
counted. Commit 7b2f132 takes the detour out of the trunk
(runs/clock_tree.rst), and commit 91118b7 gives the stage's reports
placement parasitics when the route has overflow. Detailed routing has not started on
any of these.

Top, global route of the ninth tree (commit 7b2f132)
----------------------------------------------------

The ``groute`` stage on the ninth tree (runs/clock_tree.rst) ran in
4,537 s at 8 threads, of which pin access took 14 minutes. Its log and
summary read:

- First route: 148,756 nets, 2.72 m of wire, no overflow after its extra
  rounds.
- Design repair: 253 buffers on 144 nets over the slew limit.
- Setup repair on the global routes from 1,687 endpoints at -258.8 ps
  (``so_data[3]``) to -222.5 ps, 1,682 endpoints failing.
- Hold repair on placement parasitics from 3,449 endpoints at -128.4 ps to
  +4.0 ps with 6,218 buffers (+0.3% area), against 30,321 on the eighth
  tree.
- Second full route: 155,213 nets, 2.73 m of wire, no overflow.
- Summary on the second route's parasitics: setup -265.8 ps (TNS
  -127.7 ns), the worst paths from the output pointer ``u_output/out_ptr``
  to ``so_data``; hold -36.6 ps.
- 173 lines of slew and capacitance misses in ``groute_electrical.txt``;
  the worst are the scan-enable pins of the register file's clock gate and
  its two clones (``clone_1_u_regs/u_regs_gate.u_icg/SE`` at 2,028 ps
  against the 320 ps limit).

The clones come from the gate cloning of the clock-tree stage's setup
repair, whose worst endpoint before repair was that gate's enable. Read
from the stage's database, they stand at x = 355.9 and 554.1 um, and their
scan-enable pins hang on the original gate's leaf of the scan-enable tree,
``scan_en_buffered_tree_0_254``, a BUFx4 at x = 130.5 um with 27 loads. That
net is under the functional mode's case analysis, which repair leaves
alone, so no stage buffers it; the level's resize stage lifts the case
analysis only for its own repair (flow/scripts/resize.tcl).

With no overflow, detailed routing started on this database at 14
threads (the Makefile's count for the top's route since this run).

Top, detailed routing of the ninth tree
---------------------------------------

The ``route`` stage ran in 4,691 s at 14 threads: pin access in 7 minutes
52 seconds, then eight passes of the router, whose violation counts read
51,007, 7,863, 5,515, 122, 5, 1, 1 and 0, in 65 minutes. The route has
2,457,119 um of wire and 1,658,823 vias. The antenna check found no net or
pin violation, so no repair round ran, and 373,973 filler cells were
placed. The tile's route took 6,891 s at 8 threads for 312,416 um.

Top, designed tree
------------------

The ``groute`` stage ran on this build's clock-tree database (flow content
of commit 87bf786: the designed tree, the new power grid and the scan stitch
by port) at 8 threads. Its first global route left no overflow::

    Total         20222081       4237074           20.95%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2701146 um
    overflow after global routing: 0

Its repair on the global routes fixed 135 slew violations with 229 buffers,
the scan-enable nets among them now that their case analysis is lifted, and
started its setup repair from -223.4 ps on ``so_data[24]`` (543 endpoints),
against -111.7 ps after the clock-tree stage on placement parasitics. The
stage was stopped after 70 minutes, with that repair at -209.1 ps, to land
the session, so its hold repair, its second
global route and its antenna repair did not run and the stage wrote no
database. The ``so_data`` paths are those of the output stage that the
placer spread along the spine, which the flow now holds at the pins
(runs/placement.rst).

Top, detailed routing of the RTL of commit 82ef91c
--------------------------------------------------

The ``route`` stage ran on the global-route database above (flow of commit
e26f9ea, whose stages up to ``route`` are those of commit 378dbb1 with the
slew margin of commit 16b4e6f) in 2,296 s at 14 threads. The router's
violation count reached 0 after its fourth pass, the antenna check found no
violation, so no repair round ran, and 371,716 filler cells were placed.
The figures were read from the stage's log and report while the build
existed. The machine was replaced before the ECO stage that followed had
finished, and the build folder with its logs and databases went with it,
so the layout was built again from synthesis on the same commit's files
(below).
