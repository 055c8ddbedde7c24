Kielce-FDP integration notes
============================

``kfdp_top`` is a hard block of 580.176 x 447.120 um in ASAP7 that
propagates one shot, so the chip places it eight times. Each instance holds
eight ``kfdp_tile`` instances, 30 SRAM macros and the top's own logic. It
routes signals on M1 to M7, and its power mesh on M8 and M9 covers the
whole block, so the chip has no layer left on which to route signals across
it. What is seen at its ports and registers, the register map included, is
in doc/interface.rst. The function, the resets and the floorplan are in
doc/spec.rst.

The block is not signed off. ``make signoff`` on commit 711c845 ended in
SIGNOFF PASS for ``kfdp_tile`` and in SIGNOFF OPEN for ``kfdp_top``, whose
open checks are listed under Open items below. The top's clock
distribution, output stage, scan stitch and power grid, and the tile's clock
tree, have since been redesigned in the flow, and the next layout is built
with them. Every figure in these notes comes from that run, on the layout
built by the flow of commit 89c05f5, unless another run is named, and will
change with the next layout.

Views
-----

``make views`` writes the hand-off views to build/handoff. For
``kfdp_top`` these are the GDS, the final netlist, its SPEF and the SDC of
the functional mode. For ``kfdp_tile`` they are the same four and the LEF
and a Liberty view for each corner, which the top's netlist needs because it
instantiates the tile. No LEF or Liberty view of ``kfdp_top`` is written
yet, so the chip must take the block's outline and pins from its final DEF
(build/kfdp_top/final.def) until one is.

Pins
----

The pins are placed by flow/kfdp_top/pins.tcl, evenly along each span and
alternating between the two layers of their group. Positions are from the
lower left corner of the block in orientation R0, read from
build/kfdp_top/final.def.

===================================== ===== ======== ===================== ==========
Pins                                  Count Edge     Span (um)             Layers
===================================== ===== ======== ===================== ==========
``si_valid``, ``si_ready``,           546   west     y 173.4 to 273.7      M4, M6
``si_data``
``so_valid``, ``so_ready``,           514   east     y 173.4 to 273.7      M4, M6
``so_data``
``cfg_clk``, ``cfg_rst_n``, ``reg_*`` 81    south    x 4.7 to 122.3        M5, M7
``clk``                               1     south    x 288.49              M5
``rst_n``                             1     south    x 290.51              M7
``scan_en``, ``test_mode``,           34    south    x 458.9 to 574.4      M5, M7
``scan_in``, ``scan_out``
``VDD``, ``VSS``                      2     none     M9 straps over block  M9
===================================== ===== ======== ===================== ==========

The stream pins span the height of the spine, which runs from y = 173.34 to
273.78 um between the tile rows. ``clk`` and ``rst_n`` sit in the middle
channel of the south tile row, so the chip's clock and reset must reach the
south edge at x = 288 to 291 um. The register port lies below the west
SRAMs and the test ports below the east SRAMs.

Port budgets
------------

The budgets are set in flow/constraints/kfdp_top.func.sdc and
kfdp_top.shift.sdc, and the sign-off limits in signoff/kfdp_top.toml. Every
minimum delay is 0, and every port is timed with a BUFx2_ASAP7_75t_L driver
and a 3 fF load.

============================================ =========== ============= =============
Ports                                        Clock       ``func``      ``shift``
============================================ =========== ============= =============
``si_valid``, ``si_data``, ``so_ready`` in   ``clk``     424 ps        424 ps
``si_ready``, ``so_valid``, ``so_data`` out  ``clk``     424 ps        424 ps
``reg_req``, ``reg_we``, ``reg_addr``,       ``cfg_clk`` 2.0 ns        2.0 ns
``reg_wdata`` in
``reg_ack``, ``reg_rdata`` out               ``cfg_clk`` 2.0 ns        2.0 ns
``scan_in``, ``scan_out`` except bit 7       ``clk``     377 ps        2.0 ns
``scan_in[7]``, ``scan_out[7]``              ``cfg_clk`` 2.0 ns        2.0 ns
``rst_n``, ``cfg_rst_n``                     none        943 ps max,   943 ps max,
                                                         no hold       no hold
``scan_en``, ``test_mode``                   none        held at 0     held at 1
============================================ =========== ============= =============

The clock periods are 943 ps for ``clk`` and 5 ns for ``cfg_clk`` in
``func``, and 10 ns for both in ``shift``. A budget counts from the mean
clock arrival at the block's registers, not from the clock pin. Sign-off
read that mean at 632.9 ps (SS), 473.7 ps (TT) and 384.1 ps (FF) for
``clk``, and at 138.5, 108.4 and 91.2 ps for ``cfg_clk``. The 424 ps of a
stream port therefore hold only if the fabric's neighbouring registers are
clocked at that mean, and any difference from it, such as that to the
fabric's own insertion of 600 ps, must come out of the 424 ps.

In the run on commit 711c845 the stream ports still had the tester's 2 ns
in ``shift``. That run read these misses at the ports:

====================================== ============================== ============
Path                                   Figure                         Limit
====================================== ============================== ============
``u_output/out_ptr`` to ``so_data``    setup -271.2 ps at SS           0 ps
``scan_in[1]`` to the first SI pins    setup -370.7 ps at SS (func)    0 ps
``rst_n`` to ``si_ready``              setup -1,533 ps at SS (shift)   0 ps
stream port registers around the mean  95.9 ps at SS, 58.5 ps at FF    47.15 ps
====================================== ============================== ============

Clocks
------

``clk`` enters on the south edge and is distributed by the top's tree,
which also drives the eight tiles' clock pins. The specification asks for
at most 100 ps of skew over the registers of both levels and at most 600 ps
of insertion, to match the fabric. ``make clock-tree``, run within
``make signoff`` on commit 711c845 on both levels' final netlists with each
run's SPEF (build/flat/clocks), read these arrivals for ``clk`` in
``func``:

============================== ===================== =====================
Figure                         SS (0.63 V, 100 C)    FF (0.77 V, 0 C)
============================== ===================== =====================
insertion, latest sink         851.9 ps (an SRAM)    523.0 ps (an SRAM)
top registers                  581.7 to 790.4 ps,    353.7 to 500.3 ps,
                               mean 674.1 ps         mean 408.6 ps
tile registers                 603.9 to 775.1 ps     359.8 to 475.2 ps
tile means                     633.2 to 688.7 ps     380.9 to 426.7 ps
SRAM clock pins                644.5 to 851.9 ps     394.6 to 523.0 ps
spread over all sinks          270.2 ps              169.3 ps
skew on timed paths            383.6 ps              235.6 ps
============================== ===================== =====================

Both corners miss the skew target, and the slow corner misses the
insertion target by 251.9 ps. The tiles in the two east columns
(``u_tile_2``, ``u_tile_3``, ``u_tile_6``, ``u_tile_7``) are on average
about 45 ps later than the other four at SS. ``cfg_clk`` meets both
targets, with an insertion of 153.8 ps and a spread of 9.3 ps at SS (101.5
and 6.8 ps at FF). The typical corner was not read by this script. Sign-off read a clock
slew of 80.1 ps at TT on 2 pins of ``u_output`` against 60 ps. The history
of the tree is in runs/clock_tree.rst.

Resets
------

``rst_n`` resets the core and ``cfg_rst_n`` the register port's bridge.
Each is asserted asynchronously and released through a two-stage
synchronizer in its own clock domain, and each may be asserted alone. Their
effects are given in doc/spec.rst. Because the control registers have
synchronous resets and every clock gate is forced open during the core
reset, the clocks must run while a reset is low, for at least these
lengths:

============== ======================== ==================================
Reset          Minimum low              Clock that must run
============== ======================== ==================================
``rst_n``      16 ``clk`` cycles        ``clk``
``cfg_rst_n``  4 ``cfg_clk`` cycles     ``cfg_clk``
============== ======================== ==================================

At power-up both resets are held low for their minimum lengths with both
clocks running, ``scan_en`` and ``test_mode`` low, and then released in
either order. ``si_ready`` and ``so_valid`` fall with the assertion of
``rst_n`` itself and stay low until a strip has been started. A register
request that is high in the first cycle after either reset ends is taken,
and one made while the core is in reset is held without acknowledge until
it ends. No reset clears the material and profile tables, so after
power-up they must be written before the first ``START``.

Test ports
----------

The block has 16 scan chains, each from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 7 hold the top's own flops and are stitched by the flow. Chain
``8 + k`` runs through chain ``k`` of every tile in series, entering at
``u_tile_7``, west along the south row to ``u_tile_4``, then through
``u_tile_0`` to ``u_tile_3`` along the north row. ``make scan-top`` within
``make signoff`` on commit 711c845 shifted every chain through the final
netlists of both levels:

=========== =========== ============= ==============================
Chains      Clock       Flops each    Content
=========== =========== ============= ==============================
0 to 5      ``clk``     3,814         top
6           ``clk``     3,812         top
7           ``cfg_clk`` 84            top, register port
8 to 14     ``clk``     7,272         eight tiles in series
15          ``clk``     7,224         eight tiles in series
=========== =========== ============= ==============================

The chains hold 84,908 flops, and none inverts. The longest takes 7,272
shift cycles, 72.7 us at the shift clock of 100 MHz. In ``shift``,
``scan_en`` and ``test_mode`` are high, ``clk`` and ``cfg_clk`` come from
one scan clock of 10 ns, every clock gate is open and the SRAMs are
disabled. Each chain stays within one clock domain.

In ``func`` the chip must hold ``scan_en`` and ``test_mode`` at 0 and keep
``scan_in`` still. A high ``scan_en`` switches every scan flop to its scan
input and opens every clock gate, which loses the state and the idle
gating. A high ``test_mode`` removes the chip enable and the write enable
of every SRAM, so reads return stale data and table and line buffer writes
are lost. The functional SDC sets both to 0 by case analysis, and
sign-off's equivalence and gate-level checks hold them at 0, so neither the
function nor the timing of the block has been checked with any other value
in ``func``. ``scan_out`` toggles with the state in ``func`` and must not
be used there.

Supply
------

The block has one supply pair, VDD and VSS, at 0.7 V nominal. Its current
is the power divided by 0.7 V, all at TT 0.7 V 25 C:

======================================= ========== ========== ==================================
Run                                     Power      Current    Source
======================================= ========== ========== ==================================
workload, standard cells and SRAMs      447.2 mW   638.9 mA   ``make idle-power``
workload, standard cells                357.6 mW   510.9 mA   same run
workload, SRAMs                         89.6 mW    128.0 mA   same run
idle, standard cells and SRAMs          22.5 mW    32.1 mA    same run
idle, standard cells                    12.9 mW    18.4 mA    same run
idle, SRAMs                             9.6 mW     13.7 mA    same run
workload, sign-off's power check        340.6 mW   486.6 mA   ``signoff run``, kfdp_top
======================================= ========== ========== ==================================

``make idle-power`` simulates both levels' final netlists together in
Verilator and reads the power with each level's extraction, the tile's on
every tile instance (runs/idle_power.rst, layout of the 711c845 run).
Sign-off's check reads its activity from a run without cell delays, which
leaves glitch power out, and counts each tile at the 13.97 mW of its own
run. Both take the SRAMs' power from their typical-only views, so every
figure here is an estimate. Eight blocks draw about 5.1 A on the workload
and 260 mA at idle. The idle standard-cell power is 3.62% of the workload's
(5.03% with the SRAMs), against the specification's 15%, which is the
chip's standby budget across the eight blocks. Neither the slow nor the
fast corner, nor any peak or dynamic current, has been computed.

Bump sites and IR drop
----------------------

The grid of the next layout (flow/kfdp_top/pdn.tcl, commit 7d6d807) is fed
from an array of 110 VDD and 108 VSS bumps, centred on the die and symmetric
about both axes, on sites 25.2 um apart in x and 23.53 um in y, every other
site a bump and each column one net. VDD bumps lie 38.1 um from the west and
east edges and 11.8 um from the south and north edges, VSS bumps 12.9 um and
35.3 um. Each bump's 16 um pad covers three 2 um M9 straps of its net, and
the pieces of M9 under the pads are the block's only VDD and VSS pins.
flow/kfdp_top/power_sources.tcl writes them, a point every 4 um along each
piece, into signoff/kfdp_top.power.toml, which the static IR check takes as
its ideal sources, and ``make check-power-sources`` holds that file to the
pdn stage. Any drop in the package or in a chip grid above the sites is
outside the block's budget.

The layout of the 711c845 run had 99 VDD and 108 VSS bump sites on 1.6 um
M9 straps at a 50 um pitch, offset from the die's centre.

The specification allows a static drop of 3% per rail. Because a tile's
cells are fed through the tile's own grid from the top's mesh, the drops of
the two levels add, and the limits split the 3% into 2.5% for the top and
0.5% for the tile (signoff/kfdp_top.limits.toml and
kfdp_tile.limits.toml). The derivation is in doc/spec.rst. At the workload
the tile read 0.19% on VDD and 0.16% on VSS. The top read 7.52% on VDD
(52.6 mV) at the broadcast table's SRAM ``u_coef.u_bcast/u_table/u_macro``,
32 um east of the last VDD bump column, and 5.42% on VSS (37.9 mV), against
the 2.0% that the limits of that run allowed. With the new grid carried onto
that layout, OpenROAD's ``analyze_power_grid`` estimated 0.58% on VDD and
0.54% on VSS (runs/ir_drop.rst). Sign-off's IR check has not yet run on a
layout built with the new grid.

Tile abstract
-------------

The top reads ``kfdp_tile`` as a black box through its abstract, which
flow/scripts/abstract.tcl writes from the tile's final database with its
SPEF and propagated clocks. The LEF gives the 68.256 x 172.800 um outline
(class BLOCK), 717 signal pins on M3 and M5 along the south edge, which
faces the spine in both rows, the VDD and VSS straps on M6 and
obstructions on every layer it occupies. The south row is placed mirrored
about x (orientation MX).

Each corner's Liberty view is written in a session of its own, because with
several corners loaded every view got the slow corner's clock to output.
The views are written without the SDC's driving cell, which would otherwise
add about 25 ps to every arc. Each view carries the tile's clock insertion
as clock tree path arcs on ``clk``, and the tile's final stage writes the
mean register arrival to build/kfdp_tile/clock_insertion.tcl, which the
top's clock stage uses to balance the tiles' clock pins against its own
registers.

=============================== ================ ================ ==============
View                            Min tree path    Max tree path    Mean register
=============================== ================ ================ ==============
``kfdp_tile_slow`` (SS 0.63 V)  228.8 ps         351.9 ps         293 ps
``kfdp_tile_typical`` (TT)      168.3 ps         259.8 ps         214 ps
``kfdp_tile_fast`` (FF 0.77 V)  134.0 ps         206.2 ps         169 ps
=============================== ================ ================ ==============

The tree paths are those of a rising edge. The typical mean is the one that
the tile's sign-off run read, and the other two are from the final stage.
The views were written from the tile's layout of commit b962120, which
``make views`` on commit 711c845 found unchanged. A timing model gives
each tile port one arc, so the paths that cross into and out of the tiles
are checked flat on both netlists by ``make flat-timing``.

Open items
----------

Each open item stands in signoff/pending with its full figure. On commit
711c845 these were open:

=================== ================================================================
Item                Figure in ``make signoff`` on commit 711c845
=================== ================================================================
top size            94,994 cells as sign-off counts them, against the 60,000 then
                    allowed
top IR drop         7.52% on VDD, 5.42% on VSS, against 2.0%
top slack           setup -271.2 ps at SS on ``so_data``, -370.7 ps from
                    ``scan_in[1]``, hold -45.8 ps (SS) and -43.3 ps (FF)
top clocks          stream port registers 95.9 ps around the mean at SS against
                    47.15 ps, clock slew 80.1 ps at TT against 60 ps
top electrical      934 pins over the 320 ps slew limit at SS
flat timing         func at SS setup -362.7 ps, hold -45.8 ps, into the tiles
                    -35.1 ps, out of them -24.5 ps (hold)
clock tree          insertion 851.9 ps, spread 270.2 ps, path skew 383.6 ps at SS
=================== ================================================================

The limits of commit 9301371 raise the top's planned size to 100,000 cells
and its IR share to 2.5%, and lower the tile's share to 0.5%. No sign-off
run has been made against them yet.
