Static IR drop of the top
=========================

The routed top of ``make signoff`` on commit 711c845 missed the static drop
limit on both rails, with the bump sites as its supply sources. Its IR step
reported for VDD::

    Average IR drop  : 2.88e-02 V
    Worstcase IR drop: 5.26e-02 V
    Percentage drop  : 7.52 %

The worst pin was the CPML profiles' SRAM ``u_coef.u_bcast/u_table/u_macro``
at (567.8, 150.8) um, and VSS read 5.42% (37.9 mV) at
``clkbuf_leaf_336_clk_regs`` at (80.1, 120.4) um. The limit is now 2.5% for
the top.

Cause
-----

The mean drop over all pins was 28.7 mV on VDD and 26.8 mV on VSS, so the
drop was spread over the whole die and not confined to the SRAM ends. The
M8 and M9 straps were 1.6 um wide at 50 um for each net. At sign-off's
0.401 ohm a square that is a sheet of 12.5 ohm a square, and a bump's
4.5 mA drops about 34 mV across it. Local faults added to this. The bump
array was not symmetric to the die: VDD bumps lay 35.5 um from the west
edge and 44.6 um from the east edge, VSS bumps 10.5 um and 19.6 um. The
SRAMs reached M5 only through the core's 0.12 um M5 straps, and the M7
straps at 10.8 um then carried an SRAM's 8 mA up to 25 um to the next M8
strap.

Fix
---

``flow/kfdp_top/pdn.tcl`` now lays the grid as the specification's power
grid section derives it:

* a bump array of 110 VDD and 108 VSS bumps, centred on the die and
  symmetric about both axes, with both nets within 38.1 um of every edge
  (VDD 38.1 um from the west and east edges and 11.8 um from the south and
  north, VSS 12.9 um and 35.3 um)
* M8 and M9 meshes of 2 um straps at 7.2 um for each net, with M9 aligned to
  the bump columns so that three straps of a bump's net lie under its pad
* straps of each SRAM's own on M5 (0.216 um at 2.7 um), M6 (0.288 um at
  2.7 um) and M7 (0.544 um at 5.4 um), joined to its M4 pins and to M8
* the pieces of M9 under the pads as the only VDD and VSS pins

``flow/kfdp_top/power_sources.tcl`` writes ``signoff/kfdp_top.power.toml``
from those pins, five points on each piece (1,650 for VDD and 1,620 for
VSS), and ``signoff/kfdp_top.toml`` includes it in place of the pasted list.
The first ``pdn`` run stopped with::

    Error: pdn.tcl, 158 bump VDD at (38.08800000000004, 11.766315789473685) lands on no M9 strap of its net

because pdngen ends each M9 strap at the last M8 crossing, 6.56 um from the
die's south edge, short of the outer rows' pads, which reach down to
3.77 um. The M9 straps are now
extended to the core's edge. The generator stops on a pin shorter than its
4 um step. It did so once on that database, where pdngen had left 40 nm pins
at the ends of the extended straps, and pdn.tcl now removes those.

Runs
----

Each run was made in a build folder of its own, outside the project's build.

* The ``pdn`` stage, run as the Makefile's stage recipe runs it, on a copy of
  the top's ``taps.odb``: 709 s on four threads.
* The same ``flow/kfdp_top/pdn.tcl`` on a copy of the routed ``final.odb``
  from which the VDD and VSS wires and pins had been taken: 796 s. The new
  straps lie over the routed signal wires, so this database is a resistive
  model of the new grid and not a legal layout. A first attempt stopped at
  its end with ``invalid command name "d"``. pdn.tcl had been edited while
  that run was going, which is the likely cause, and the second attempt with
  the same script passed.
* ``analyze_power_grid`` in OpenROAD, on one thread, for each rail of each
  database, about 8 minutes a rail. Each instance got the power of the
  sign-off run's ``power/instances.tsv``, with 4 mW for each 256x128 macro,
  2.5 mW for each 256x64 macro and 13.97 mW for each tile added (340.64 mW
  in all, as in sign-off). Sheet and cut resistances were those of the
  sign-off run's IR step. Each source point became a square of its strap's
  width (points), or each strap's piece under a pad became one source
  (pads).
* ``scripts/check_floorplan.py`` on the routed database with the new grid:
  floorplan PASS, 0 misses, 29 s.
* ``signoff run --only grid`` with a copy of ``signoff/kfdp_top.toml`` whose
  ``odb`` names that database: PASS, 7 of 7 items, 648 s. Both nets are in
  one piece and fed.
* The router's checker (``drt::check_drc``, technology LEF rules) on the
  same database with its signal wires taken off, over the west SRAM end
  (x = 0 to 140 um) and the east one (x = 440 to 580.176 um), both over the
  full height: 0 markers each (434 s and 511 s). The old grid read 0 markers
  over the east end in the same way. The middle of the die and the
  KLayout deck were not run. On the ``pdn`` stage's own database, whose
  signal pins are not placed yet, the checker crashed while reading the
  design (signal 11 in ``TopLayerBTermHandler::stackVias``), so the routed
  copy was used.

On the old database with the old sources, the analysis gave sign-off's
figures to the digit (7.52% at the same SRAM and 5.42% at the same clock
buffer), so the figures below are estimates made the way that the check
makes them. They are not sign-off figures.

Results
-------

========================= ================== ================== ==================
Figure                    Old grid, points   New grid, points   New grid, pads
========================= ================== ================== ==================
VDD worst                 52.6 mV, 7.52%     4.06 mV, 0.58%     4.10 mV, 0.59%
VDD worst pin             CPML profiles      CPML profiles      CPML profiles
VDD mean over pins        28.7 mV            0.78 mV            0.84 mV
VSS worst                 37.9 mV, 5.42%     3.81 mV, 0.54%     3.85 mV, 0.55%
VSS worst pin             clock buffer       clock buffer       clock buffer
VSS mean over pins        26.8 mV            0.70 mV            0.72 mV
Source boxes, VDD / VSS   495 / 540          1,650 / 1,620      330 / 324
========================= ================== ================== ==================

The old grid with pads read 7.70% on VDD (53.9 mV) and 5.58% on VSS
(39.0 mV), a little worse than with points, as the new grid does. The CPML
profiles' macro draws the highest density of the top (11.2 A/mm2), which is
why it stays the worst VDD pin. The worst VSS pin of the new grid is
``clkbuf_5_31_0_clk_regs`` at (36.2, 240.8) um in the west end of the spine,
and that of the old grid is ``clkbuf_leaf_336_clk_regs`` at (80.1, 120.4) um.

The old ``pdn`` stage's log holds 330 warnings of the kind
``[WARNING PDN-0110] No via inserted between M4 and M5``, all on the VSS pins
of one SRAM, where a core M5 strap overlapped its edge by 42 nm. The new
stage's log holds none.

The grid adds about 62,000 um2 of M8 and 64,000 um2 of M9 to each net, and
1.5 million V8 cuts a net (about 20,000 before), in via arrays. M6 over the
SRAMs rises from 11% to 21% of the layer, and the rest stays free for the
routes that cross the SRAM ends.

Not checked
-----------

* The top has not been placed, routed or signed off on the new grid. The
  KLayout deck, the router's check of a routed layout and the sign-off
  ``ir`` check with the new grid are still to come, as are the stages from
  ``pdn`` onwards, whose congestion over the SRAM ends may change.
* The power is sign-off's, which counts each tile with its own run. The
  gate-level workload over both levels (the idle-power script of ``make
  signoff`` on commit 711c845) gave 289.8 mW of standard-cell power at TT
  without parasitics, against the 174.2 mW that sign-off counts for the
  cells of the top and the tiles, so the real current may be higher. With
  every current 1.66 times higher the drop would read about 0.96%, still
  under the limit.
* The Makefile's ``pdn`` stage does not run ``power_sources.tcl``, so
  ``signoff/kfdp_top.power.toml`` must be written again by hand after any
  change to the grid or the bump array.
