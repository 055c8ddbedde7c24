Placement of both levels
========================

Both levels were first taken from synthesis through detailed placement with
``make place-tile`` and ``make place-top`` on the RTL of commit cbf910e. The
later runs of the top are described under "Top, second RTL" below.
Timing is at the slow corner (SS, 0.63 V, 100 C) with the SDC of mode
``func`` as written: 5% derates early and late, 28 ps of setup uncertainty,
ideal clocks and placement parasitics. Scan flops are swapped in and chains
stitched by location, and the clock gates of the RTL are in place. Figures
that involve the SRAMs rest on their typical-only views, derated to the 300 ps
budget, and are estimates.

Runs
----

The table of every run, placement and later, is in ``runs/table.rst``.

Tile
----

The first tile RTL (60,204 cells at synthesis) placed with zero setup
violations. The RTL was then changed to clock each pipeline age from its own
gate, which removed the load multiplexers, and the final tile synthesizes to
53,286 cells. Its outline is fixed at 58% of the synthesized cell area:
6,848.8 um2 of cells on 68.256 x 172.800 um (58.07%). Scan swap, taps,
repair and port buffers bring the placed utilization to 64.1%.

The worst path runs from a multiplier's carry-save register through the
carry-propagate adder into a CPML recursion register::

    u_pool/g_multiplier[3].u_multiplier/product[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
    u_pool/psi_new_dzsxz_8[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  876.09 arrival
    library setup time                                       -37.35
    slack (MET)                                                1.56

The stall path of DR-2, from ``tile_en`` with its 283 ps input budget to the
entry clock gate's enable, has 515.8 ps of slack against the gate's setup
check::

    Startpoint: tile_en (input port clocked by clk)
    Endpoint: u_tile_gate.u_icg (rising clock gating-check end-point clocked by clk)
    515.82   slack (MET)

``check_setup -verbose`` reported nothing, and no slew, capacitance or
fanout limit is broken. Of the 52,327 placed cells 57.0% are RVT, 22.1% LVT
and 20.9% SLVT, under the 28% SLVT budget.

======================== ======
Stage                    Time s
======================== ======
synthesis                209
floorplan to pins        83
global placement         533
scan stitch and repair   66
detailed placement       52
======================== ======

Top
---

The top synthesizes to 144,704 cells without the tiles, against a plan of
20,000 and a locked limit of 60,000. Its floorplan follows the plan: a die
of 580.176 x 447.120 um (aspect 1.30), two rows of four tile abstracts
(68.256 x 172.800 um each) north and south of a spine of about 100 um, the
south row mirrored about x, and 15 SRAM macros at each end in five columns of
three with their pins towards the core. The power grid reaches M9, and 99 VDD and
108 VSS bump sites, each rail at a 50 um pitch and offset from the other by
25 um in both directions, are written to
build/kfdp_top/reports/bumps.txt for the IR check. The picture
kfdp_top_floorplan.png shows the tiles (green), the 256x128 macros (orange)
and the 256x64 macros (blue) after pin placement.

Global placement of the top finished in 7,938 s. A first attempt with
routability-driven placement ran about 30 minutes at an estimated overflow of
3,590 with 32% of cells overflowed and did not improve, so the top now places
for timing alone and its congestion is left to global routing. The repair
stage after it had run 34 minutes when the session ended, so the top has no
placed figure yet.

At the slow corner after global placement and before repair, WNS is
-1,396 ps and TNS -141.9 ns. Every one of the worst paths runs to or from a
scan port: the func SDC gives those ports 377 ps against ``clk``, and the 16
chains, stitched by location, end far from their pins at the south-east
corner. The ``tile_en`` paths into the tile models have +123 to +390 ps of
slack and the SRAM read paths, with the 1.38 derate of DR-9, +355 ps or
more. These are estimates on the typical-only SRAM views.

Open from these runs: the scan ports' func budget or the chains' ends must
change before the top can reach -47 ps; the tiles' scan ports are tied off in
the RTL, so their 64 chains cannot be reached from the top's ports; shift
mode times ``clk`` and ``cfg_clk`` as one scan clock; no trial global route
has been run, so the spine congestion of DR-7 is not measured.

Top, second RTL
---------------

The top was placed again on the RTL of the size study (``runs/top_size.rst``,
merged in commit 4059ade), 92,980 cells at synthesis, with the tiles' chains
reachable from the top's scan ports (commit bbc5bae). Three runs decided the
flow:

* Global placement now runs for wire length alone. It took 227 s against
  7,938 s when timing-driven, most of which went into two rounds of
  repair_design inside the placer.
* The resize stage stalled in repair_design for over half an hour. A stack
  sample showed it building Steiner trees (``stt::SteinerTreeBuilder``,
  ``pdr::primDijkstra``) for the nets of ``scan_en`` and ``test_mode``, which
  reach 28,000 loads. The stage now builds a tree of BUFx4 for each itself, 24
  loads a buffer, and runs repair_design afterwards. The stage then took 886 s.
* Legalization failed on 86 cells (``DPL-0036``) that had been left over the
  tile rows, and the placed database failed the legality check on the taps in
  the row pieces of the channels under the keep-outs. Legalization may now
  move a cell 200 um, and the row pieces and their taps are removed before
  the power grid.

The first placed run had a WNS of -1,066 ps. Every path of the first 40
started at the core reset synchronizer, which placement had put beside the
reset pin on the south edge, and reached ``so_valid``, ``si_ready``, SRAM
enables and the tiles' ``rst_n`` through wires of 200 to 480 ps a segment. A
top hook of the resize stage now moves the synchronizer and the cell between
its stages to the middle of the spine and builds its tree of buffers, and the
test enable trees are buffered by repair_design once built. Results at the
slow corner with ideal clocks and placement parasitics, as reported by
``make report-top`` (``reports/place_summary.txt``):

==================================== =============== ===============
Figure                               First placed    Reset at centre
==================================== =============== ===============
WNS                                  -1,001 ps       -352 ps
TNS                                  -144.4 ns       -137.6 ns
Cells placed                         106,692         106,685
SLVT share                           17.8%           17.7%
Utilization                          58.4%           58.4%
==================================== =============== ===============

The 943 failing endpoints of the second run, by group:

================================ ========= ==========
Endpoints                        Count     Worst ps
================================ ========= ==========
``so_data`` and ``so_valid``     513       -352.3
``u_coef`` registers             289       -154.9
SRAM address pins                104       -192.1
SRAM enable pins                 13        -173.1
``u_regs`` registers             10        -177.2
feeders, input and output        11        -67.4
``si_ready``                     1         -228.8
``scan_out[0]``, ``scan_out[1]`` 2         -139.8
================================ ========= ==========

The worst ``so_data`` path runs from the output ring's read pointer through
ten buffers of its 512-bit fanout (335 ps), the ring's read multiplexer, and
two wire segments of 58 and 266 ps to the port buffer. The ring was placed
towards the middle of the spine, between the west and east lanes that write
it, and not at the east edge where the ``so_*`` pins are. The SRAM read
paths of DR-9 have a worst slack of -154.9 ps, and the ``tile_en`` paths of
DR-2 into the tiles +326.9 ps or more. The placed database still shows slew
of up to 1,099 ps on the reset pins of the core reset synchronizer, whose
wire from the reset pin now crosses to the spine. The picture
``kfdp_top_placed.png`` shows the placed top, with the top's cells in the
spine and between the macro columns, coloured by unit.

Open from these runs, with the fixes that the paths call for: a region at the
east edge for the output ring, or a register stage between the ring and the
``so_*`` ports, and the same for ``si_ready``; the SRAM address and enable
paths and the cache's read paths (DR-9); a buffered reset pin wire. The top
has not been taken further than placement, since its clock tree needs the
routed tile's insertion delay.

Top with the output register (commit 3781b90 and the resize hook fix)
---------------------------------------------------------------------

The RTL of the third run puts ``so_data`` behind an output register and
gates ``so_valid`` and ``si_ready`` by the ``rst_n`` port (DR-19). The flow
adds three things. The reset port's buffer is a BUFx16f at the spine end of
the middle channel, which has no rows. The coefficient table's 64 read
flops are moved beside the table's output pins after global placement. The
placed stage repairs slew and setup once more after the first legalization,
because buffers that repair had put over a tile or an SRAM were legalized up
to 200 um away and left long unbuffered wires.

==================================== =============== ===============
``make place-top report-top``        second run      third run
==================================== =============== ===============
WNS                                  -352 ps         -56.3 ps
TNS                                  -137.6 ns       -0.44 ns
Failing endpoints                    943             11
Cells placed                         106,685         108,090
SLVT share                           17.7%           17.1%
Utilization                          58.4%           58.5%
==================================== =============== ===============

The 11 failing endpoints are ``scan_out[0]`` (-56.3 ps, the func-mode
budget of 377 ps), seven ``u_regs`` profile address flops and its write
enable (-46.4 ps), one input of ``scan_in`` and two SRAM enable and address
pins of the east feeder (-24.8 ps). Each of the worst paths still has one
wire of 130 to 380 ps where a buffer was legalized away from the Steiner
tree. The placed database also showed 633 ps of slew on the constant pins
of the core reset synchronizer, whose tie cell stayed where the flops had
been placed, so the placed stage now gives every tie load its own tie cell.

Top with the spine's band free (commits d9896e0 to 0ebe7ae)
-----------------------------------------------------------

The ends' SRAMs no longer stand at the spine's height. Each column of three
puts two macros in one tile row's height and one in the other, and a lane's
x and y pairs stand on both sides of the spine with the x pair innermost
(``flow/kfdp_top/macros.tcl``). The RTL loads the stream rings through
register enables (DR-23), which adds 5,794 cells at synthesis, and the
resize stage buffers every wire longer than 100 um, which added 15,600
buffers on 5,810 nets.

A first placement with the pairs split between a near and a far slot
missed by 260 ps on the east feeder's x store addresses, and was stopped
after its resize stage. With the pairs beside the spine (``make place-top
report-top``, commit 0ebe7ae):

==================================== =============== ===============
Figure                               commit 3781b90  commit 0ebe7ae
==================================== =============== ===============
Cells at synthesis                   93,976          99,770
WNS                                  -56.3 ps        -125.9 ps
TNS                                  -0.44 ns        -108.8 ns
Cells placed                         108,090         118,373
SLVT share                           17.1%           18.1%
Utilization                          58.5%           59.0%
==================================== =============== ===============

The failing endpoints, read on the placed database with placement
parasitics and ideal clocks:

========================================== ========= ========
Group                                      Endpoints Worst ps
========================================== ========= ========
``si_valid`` to the input ring's entries   2,019     -45.3
``so_ready`` to the output register        510       -125.9
``si_valid`` to the input head             480       -49.6
material cache head to ``mat_coef``        59        -36.2
stall slots to west y store addresses      16        -12.4
others                                     28        -122.8
========================================== ========= ========

The enables from the stream ports now reach 3,072 registers. The input
unit lies within 100 um of its ports at the west edge, but the output ring
and register spread from x 100 to 500 um, between the lanes that feed them
and the ``so_*`` ports at the east edge, so ``so_ready`` has to reach 512
registers across most of the spine. A region that holds the output unit at
the spine's east end is the fix that these paths call for. It was not in
this run.

A trial in a separate build folder held the output unit (12,285 cells) to a
region over the spine's east end, x from 385 um to the die edge, by an
inclusive region and group made in the pins stage. Global placement diverged
in that region (GPL-0307), and again with a maximum phi coefficient of 1.03
in place of 1.04 (GPL-0305, an invalid step length). The region was not
carried into the flow.

Registered stream ports (DR-24), trial placement
------------------------------------------------

The RTL of DR-24 (commit 7129ce7) was placed with the flow of that commit in
a separate build folder (``make place-top report-top``): WNS -156.5 ps, TNS
-50.6 ns, 121,086 cells, 16.4% SLVT, 59.3% utilization. The ``si_valid`` and
``so_ready`` paths no longer fail. The failing endpoints by group:

============================================== ========= ========
Group                                          Endpoints Worst ps
============================================== ========= ========
output pointer to ``so_data`` ports            442       -156.5
material cache head to ``mat_coef``            339       -89.7
stall slots to the input head                  178       -94.7
output read pointer to the output registers    18        -45.7
stall slots to SRAM addresses and enables      27        -42.8
others                                         about 10  -94.8
============================================== ========= ========

The output pointer drives the 512 multiplexers of ``so_data`` across the
spine, which the output budget of 424 ps does not leave room for. A copy of
the pointer for each group of output bits, and holding the output unit at
the spine's east end, are the next fixes. This placement is not in the main
build, and the top's flow was not run past it.

Output stage at the east end (commit a7cec08)
---------------------------------------------

The trial's ``so_data`` path (``u_output/out_ptr`` to ``so_data[51]``) took
268 ps through the pointer's buffers to its multiplexer at x = 210 um, and
then 335 ps of wire to the port at x = 578 um. The output unit's 13,454
cells lay from x = 145 to 505 um around the ring entries that the lanes
fill. The top's ``resize`` stage now moves, after global placement, the two
output registers of each ``so_data`` bit, the multiplexer in front of them
(the ring's read multiplexer), the one behind them, and ``out_ptr`` and
``read_ptr`` with their buffers, to the east end of the spine, each bit's
cells in the row of its port and a cell shared by several bits at their
mean row: 7,115 cells for 512 bits. The long wires then run from the ring
entries, which have a whole cycle. ``make place-top report-top`` in the
main build:

=============================== ================== ==================
Figure                          DR-24 trial        commit a7cec08
=============================== ================== ==================
setup WNS                       -156.5 ps          -32.3 ps
setup TNS                       -50.6 ns           -39.3 ps
cells                           121,086            131,452
long-wire buffers, first round  15,831             25,925
SLVT share                      16.4%              14.0%
utilization                     59.3%              59.8%
=============================== ================== ==================

Only two endpoints fail, both on the scan paths in the functional mode: a
scan input's unbuffered wire to its chain's first flip-flop (-32.3 ps,
251 ps of slew at the SI pin) and ``u_regs/ack_level`` to ``scan_out[1]``
(-7.0 ps). The groups of the cache head to ``mat_coef`` and of the stall
slots to the input head, which failed in the trial, do not fail here; this
run does not show what changed them. The ring entries' wires to the read
multiplexers add about 10,000 buffers to the first round of long-wire repair against the trial. The picture
runs/kfdp_top_placed.png is this placement, with the output stage as the
strip along the east edge of the spine.

Output stage trials, and its removal
------------------------------------

The global route of the placement above left 16,063 overflow
(runs/routing.rst). Three placements in separate build folders, each from
the ``scan_stitch`` database of commit a7cec08, were judged by a quick
global route of the placed database (``scripts/congestion.tcl``, two
congestion rounds, no clock tree), which put the placement above at 25,513
and the trial placement of DR-24 without the stage at 2,067:

======================================= ========= ======== =========== ==================
Stage content                           Cells     WNS ps   Overflow    Worst 40 um squares
======================================= ========= ======== =========== ==================
none (DR-24 trial, commit 7129ce7)      121,086   -156.5   2,067       y = 40 to 80 um, every tile column
as in commit a7cec08                    131,452   -32.3    25,513      x = 400 to 440 um
with the ring entries, unit's own cells 127,996   -32.3    8,619       x = 520 to 560 um
the same, spread over 95 um in x        126,234   -32.3    24,910      x = 480 to 520 um
======================================= ========= ======== =========== ==================

A first try at the ring entries walked their inputs into the west feeder
and moved 1,542 of its cells east, which left WNS at -51.8 ps; the row
above stops the walk at the output unit's edge. Every stage kept setup to
the two scan paths at placement, but each put the output unit's 512 bits
into the spine's 100 um of height, one bit a row, with about ten wires a
bit running east-west through the stage: more than the horizontal layers'
tracks in that height. Spreading the columns moved the overflow to the ring
entries' columns without lowering it. The stage is taken out of the flow
(the top's ``resize.tcl`` is that of commit f3fdc95), so the top is placed
as in the DR-24 trial and misses the ``so_data`` budget again; the output
unit needs a layout in two dimensions, or a change of its structure, which
has not been made.

Output head register (trial outside the flow)
---------------------------------------------

The output unit's change of structure was tried in a separate checkout whose
RTL never reached the repository. The
presented beat comes from a head register that drives ``so_data`` with no
logic behind it, and a spare register holds a second beat; the
multiplexer at the port between two registers that took turns, and its
select's fanout to 512 bits, are gone. On that RTL ``signoff run
signoff/kfdp_top.toml --only lock,design,bench,coverage,mutants -j 6``
passed: 16 of 16 bench items with 4.00 interior points a cycle, 99.85% of
lines and 99.62% of branches, 30 of 30 mutants over all modules and 18 of
20 in control logic (605 s). The control survivors are the input unit's
clock gate enable stuck at 1 and ``bank_load`` stuck at 1 in
``kfdp_coef_bcast``, as before.

In a separate checkout and build folder the top was synthesized (103,975
cells) and placed with the flow of commit 5db14da (``make place-top
report-top``):

- WNS -101.0 ps, TNS -46.1 ns, 122,391 cells placed, 59.3% utilization,
  against -156.5 ps and -50.6 ns in the DR-24 trial.
- The worst paths now run from the ``so_ready`` port to the head register's
  512 inputs: 424 ps of input delay, about 160 ps of wire to the unit and
  a buffer tree to every bit, then three gates, because synthesis merged
  the take select into the bits' multiplexers.
- ``so_data`` meets: its worst path, from the head register across four
  wire buffers to the port, has +46.3 ps at placement (a separate
  ``report_checks -to [get_ports so_data*]`` on the placed database).

The same checkout's ``cts`` stage, with the clock-tree changes of commit
819c4b2 merged, ended setup repair at -238.8 ps (TNS -157.8 ns, 1,424
endpoints), the worst on the head register's inputs from ``so_ready``,
against -185.2 ps (TNS -92.7 ns) on the RTL of DR-24 with the same flow;
hold repair ended at -92.0 ps with 18,712 buffers. After detailed placement
the stage's summary reads setup -235.8 ps and hold -90.2 ps. The
input delay of ``so_ready`` counts from the registers' mean clock arrival,
and the head's 512 registers now take it as data. The change is not
merged: with the clock tree it is worse than the RTL of DR-24.
Registers at the east end for the head and the spare alone would put no
more wires across the spine than ``so_data`` does now; that has not been
tried.

Port select copies (DR-26)
--------------------------

With the sixteen select copies of DR-26, the resize stage of this build
(``make place-top`` on commit 87bf786, new power grid and scan stitch) ended
its setup repair at -120.1 ps on ``so_data[8]`` (TNS -23.7 ns, 502
endpoints), against -156.5 ps for the single pointer in the DR-24 trial. The
path read on the stage's database shows why the copies did not close it::

    u_output/out_select[0]$_SDFFE_PN0P_/QN   45.3   45.3   at (343.9, 196.8) um
    ...
    u_output/_14539_/Y (AOI21x1)             36.8  282.1
    wire9069/Y (BUFx12)                      54.9  337.0
    wire9063/Y (BUFx12f)                    224.0  561.0
    so_data[8] (out)                               611.6   against 491.0

The placer put the copies among the two output registers, whose 1,024 flops
spread from x = 185 to 489 um along the spine, so the multiplexer's output
still crosses to the east edge on a long wire. A trial moved each bit's
multiplexer and both of its registers beside the bit's pin, and each copy
to the middle of its group, on the scan stitch database, then ran the
resize stage on it in a separate folder. Setup repair then ended at
-271.1 ps on ``so_data[44]`` with 2,027 failing endpoints, because the
buffers that synthesis put on each copy's fanout stayed in the spine and
the select went there and back (wire buffers from 57 to 613 ps before the
AND gate).

A second trial held the same cells beside the pins from the pins stage on
(status FIRM on this build's ``pins.odb``), so that global placement put the
copies' buffers and the rest of the output unit around them, released them
before the resize stage, and ran the global placement, scan stitch and resize
stages on it in a separate folder. A quick global route of two congestion
rounds (``scripts/congestion.tcl``) was run on both resize databases:

=============================== ==================== ===================
Figure at the resize stage      Placed by the placer Held at the pins
=============================== ==================== ===================
setup after repair              -120.1 ps, 502 ends  +0.2 ps, 0 ends
setup before repair             -463.8 ps            -423.4 ps
quick global route overflow     1,587                1,218
wire length                     2.574 m              2.571 m
=============================== ==================== ===================

The worst endpoint before repair is ``u_regs/prof_addr[1]`` in both, and
after the stage's repair the held stage's worst was an output register's D
pin (``g_out[1].beat[122]``), whose ring read now crosses the spine instead.
``flow/kfdp_top/pins.tcl`` now holds the output stage at the pins and the
top's resize step releases it. The build of the flow of commit 378dbb1,
placed with it from the pins stage on, ended detailed placement with setup
met at SS (worst slack +1.8 ps, TNS 0) at 59.3% utilization, against
-87.2 ps and a TNS of -1.79 ns for the build placed without it
(reports/place_summary.txt). The detailed placement stage took 591 s
against 3,001 s.
