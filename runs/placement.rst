Placement of both levels
========================

Both levels were taken from synthesis through detailed placement with
``make place-tile`` and ``make place-top`` on the RTL of commit cbf910e.
Timing is at the slow corner (SS, 0.63 V, 100 C) with the SDC of mode
``func`` as written: 5% derates early and late, 28 ps of setup uncertainty,
ideal clocks and placement parasitics. Scan flops are swapped in and chains
stitched by location, and the clock gates of the RTL are in place. Figures
that involve the SRAMs rest on their typical-only views, derated to the 300 ps
budget, and are estimates.

Runs
----

==================== ====================== ======== ======== ====== ======== ====== ===================
Run                  Stage reached          WNS ps   TNS ps   Hold   Overflow DRC    Area
==================== ====================== ======== ======== ====== ======== ====== ===================
tile, first RTL      detailed placement     0        0        n/a    n/a      n/a    60,265 cells, 66.0%
tile, gated pipeline detailed placement     0        0        n/a    n/a      n/a    52,327 cells, 64.1%
top                  global placement       -1,396   -141,900 n/a    n/a      n/a    144,704 cells at synthesis
==================== ====================== ======== ======== ====== ======== ====== ===================

Hold, overflow and DRC have no figure before the clock tree and routing.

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
