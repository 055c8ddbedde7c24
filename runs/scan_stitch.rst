Scan chains of the top by port position
========================================

The ``make signoff`` run on commit 711c845 found func setup at SS missed by
370.7 ps from ``scan_in[1]`` into the SI pin of ``u_regs/u_req_sync.q``, and
hold misses of -45.8 ps (SS) and -43.3 ps (FF, 3,239 endpoints), the worst of
them on scan links from a QN straight to an SI across gated clock branches.

Cause
-----

The stitch stage gave each of the top's seven ``clk`` chains a strip of the
die by x, with no regard to where its ports are. Every test port sits on the
south edge below the east macros, so the chains of the western strips began
and ended across the die. ``scan_in[1]`` ran 480 um to its first flop, the
register port's request synchronizer in the south-west. In the routed layout
that net carried nine buffers, one of which drove 61 fF in 0.39 ns. Within a
strip the serpentine took flops in position order alone, and 11,535 of the
26,689 links of chains 0 to 6 changed gated clock net.

The clock tree stage regroups each chain by leaf, but it follows at most three
buffers from one flop to the next. In the tree stage of that build it found
chains 4 and 6 only, and chain 5 for its first 3 flops. The port nets of
chains 0 to 3 and 7 carried 5 or 6 buffers after the resize stage, so those
chains kept the serpentine order. After the tree's repair the links of chains
0 to 3 carried 900 to 1,930 buffers each, and chains 4 and 6, regrouped by
leaf, carried 66 and 62 (tree stage database of that build, traced through
buffers and inverters).

Fix
---

The top's stitch stage now has a script of its own,
``flow/kfdp_top/scan_stitch.tcl``, with a new order. The flops of one gated clock net form a bead, cut into pieces of at most
``scan_bead_width`` (100 um) along x. Beads are dealt out nearest the ports
first, each to the chain with the most room, so that every chain holds flops
next to the ports and chain lengths stay as before. A chain starts at its flop
nearest ``scan_in``, runs west through every second of its beads and back east
through the others, and ends at its flop nearest ``scan_out``, on another
gated net than the first. Each bead is walked in columns in the direction of
travel, their width set by the bead's density. The rule that no chain starts
or ends on a synchronizer's first stage is kept.

The tile keeps ``flow/scripts/scan_stitch.tcl`` and its strips unchanged, so
its stamps stay as they are. In the trial, one script carried both orders
behind a setting, and on a copy of the tile's global placement database it
wrote a database byte for byte equal to the tile's scan stitch database of
that build.

Trial
-----

Both scripts ran as the scan stitch stage, with the stage's environment from
the Makefile, on a copy of the top's global placement database from which the
layout of the 711c845 run was built (top flow of commit 89c05f5). The old
script reproduced that build's scan stitch database chain for chain. Each
stage took about 20 s. Link lengths are Manhattan distances from the previous
flop's QN pin (or the ``scan_in`` pin) to the SI pin, before any buffering.

======================================= ============ ============
Figure, chains 0 to 6 (``clk``)         Strips       Gated order
======================================= ============ ============
flops per chain                         3,814 (six), 3,814 (six),
                                        3,812        3,812
link wire, all seven chains             65.5 mm      92.9 mm
link wire per chain                     8.9-10.3 mm  11.1-14.9 mm
longest link                            76.0 um      228.3 um
links over 100 um (cell origins)        0            35
``scan_in`` to first SI                 184-569 um   163-214 um
last QN to ``scan_out``                 160-625 um   171-245 um
links between gated nets                11,535       178
gated nets per chain                    19-51        14-34
first and last flop on one gated net    3 chains     none
======================================= ============ ============

Chain 7 holds the 84 ``cfg_clk`` flops, all on the one ungated ``cfg_clk``
net in the south-west, in both orders. Its ports lie 480.5 um and 536.0 um
from its ends (482.6 and 535.7 um before), because no ``cfg_clk`` flop lies
nearer. Its links total 211.8 um against 258.4 um. The tiles' scan pins are
on the same nets as before, so chains 8 to 15 are unchanged.

Per chain:

===== ===================== ===================== ================= ===============
Chain Link wire, um         Longest link, um      Ports, um         Gated net links
===== ===================== ===================== ================= ===============
0     9,446.0 / 14,105.8    37.6 / 149.3          569 625 / 188 229 786 / 23
1     9,764.3 / 13,030.4    55.2 / 197.2          480 523 / 163 218 1,394 / 23
2     8,936.8 / 11,140.3    29.9 / 128.4          473 491 / 180 216 2,071 / 26
3     8,938.2 / 12,459.1    15.0 / 221.4          404 462 / 211 171 1,938 / 13
4     8,950.1 / 12,763.7    22.6 / 228.3          329 384 / 178 245 2,027 / 28
5     9,168.6 / 14,422.7    23.6 / 153.8          281 322 / 188 190 1,843 / 30
6     10,266.4 / 14,949.8   76.0 / 125.6          184 160 / 214 194 1,476 / 35
7     258.4 / 211.8         13.7 / 37.9           483 536 / 481 536 0 / 0
===== ===================== ===================== ================= ===============

Each cell gives the strips first and the gated order second. Ports gives the
distance from ``scan_in`` to the first SI and from the last QN to
``scan_out``.

The link wire grows by 27.4 mm because the flops of one gated net are spread
among those of others. Each of the output ring's entries, for example, spans
335 um of the spine with one flop in about 60 um2. Of the new chains' link
wire, 11.2 mm lies on links between gated nets and the rest within them (by
cell origins).

Resize stage
------------

``flow/scripts/resize.tcl`` then ran on the new scan stitch database in the
same way (4 threads, 1,751 s). The table compares it with the resize stage
database of the 711c845 build, both timed in mode ``func`` at SS with
placement parasitics and ideal clocks:

=================================== ==================== ====================
Figure                              Strips               Gated order
=================================== ==================== ====================
worst setup from ``scan_in[0..6]``  -170.7 ps            +305.0 ps
worst setup to ``scan_out[0..6]``   -169.2 ps            +202.7 ps
ports below zero                    ``scan_in[0..2]``,   none
                                    ``scan_out[0..2]``
worst setup at a ``clk`` SI pin     -170.7 ps            +305.0 ps
repair_design buffers               15,831 in 5,740 nets 15,817 in 5,756 nets
design WNS, TNS                     -241.1, -62,106.1 ps -241.2, -62,776.0 ps
=================================== ==================== ====================

The worst ``clk`` SI pins are now those behind the ports, so no scan link
between flops is worse than +305.0 ps. The design's WNS lies on ``so_data``
in both runs. TNS is 670 ps worse although the scan ports no longer add their
613 ps to it, so other endpoints lost 1,283 ps. Whether that comes from the
chains or from the spread between runs of ``repair_timing`` was not checked.
After this stage every port net of chains 0 to 6 carries 3 buffers and no
link more than 3, so the clock tree stage can follow all seven chains. The
port nets of chain 7 carry 6.

Checks
------

``scripts/check_floorplan.py kfdp_top`` with the Makefile's LEF arguments and
``--odb`` on the new scan stitch database gave ``floorplan PASS, 0 misses``.
That script checks the die, pins, tiles, channels, macros and layers and reads
no chains.

``scripts/scan_shift.py kfdp_top`` ran on a netlist written from the new scan
stitch database, with the tile's final netlist of that build (``--jobs 3``,
Verilator build 664 s and 9.3 GB, simulation 29 s). It traced 84,908 of
84,908 scan flops on the 16 chains, and every chain passed, chains 0 to 7
with the lengths above. The netlist has no clock tree yet, so this shows the
connections alone.

Not checked and open
--------------------

The trial stops at the scan stitch stage and the resize stage after it. No
clock tree, routing or sign-off run was made with the new chains, so the
setup miss from ``scan_in[1]`` and the hold misses on scan links are not yet
measured as closed.

The clock tree stage of that build regrouped each chain by leaf and then put
the middle leaf groups in order of arrival, latest first, without regard to
position.
On the tree stage database of the 711c845 build that ordering took the link
wire of chains 4 and 6 from 9.2 and 12.1 mm to 30.5 and 27.6 mm. The new
chains spread over the spine, two of their flops lying 183 to 215 um apart on
average against 51 to 65 um in the strips, and every one of chains 0 to 6
now has short port nets, so the tree stage will find them all. That ordering
would have undone much of the grouping above, so the designed clock tree
leaves it out, and only the regrouping by leaf remains, which keeps the order
in which a chain first reaches each leaf. Its effect on the new chains has
not been measured.

The new order costs 27.4 mm of link wire at the stitch stage, most of it
within beads. A nearest-neighbour walk of each bead in place of the columns
came to 59.7 mm against 75.0 mm of wire within beads (a script outside the
flow, by cell origins), but it ends anywhere in the bead and was not taken.
