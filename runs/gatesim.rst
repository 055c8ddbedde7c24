Gate-level test resets on the routed top
=========================================

What failed
-----------

The top's second whole run (design of commit 67561dd) passed 22 of its 24
gate-level items. Both items of the test ``resets`` failed on the final
netlist, from all four starts, while all twelve runs on the synthesis
netlist passed. The tool's lines, from
``gatesim/final/run.test=resets,seed=1.seed1.log``::

    case shell: W=64 N=12 S=8, 37 writes, 376 beats in, 400 out
    [10575000] %Error: kfdp_tile.sv:177: Assertion failed in kfdp_tb.dut.u_u_tile_6: kfdp_tile: packet books a multiplier window twice

Diagnosis
---------

The bench binary was rebuilt from the run's own ``build.log.cmd`` in a
scratch folder, with one module added by ``bind`` to ``kfdp_tile`` that
prints the tile's ports, its entry gate's latch and its first pipeline ages
at every clock edge, and every change of ``scan_en``. In the top's netlist
simulation the tiles are their RTL, with its assertions, and the top is its
gate-level netlist.

* ``scan_en`` rises at 10,571.7 ns on both netlists: after loading the
  ``shell`` case the test enters shift mode to show that register writes
  there cannot reach the SRAM tables.
* With ``scan_en`` high, every tile's entry gate is open, so the tiles are
  clocked in every cycle whatever ``tile_en`` says.
* On the synthesis netlist the top has no chains, so its packet registers
  keep their functional values and no packet reaches a tile in shift.
* On the final netlist every scan flop of the top takes its scan input.
  The packet registers then carry chain data, and ``pkt_valid`` of tile 6
  is high at 10,572.9 ns and again at 10,574.8 ns, in two clocked cycles in
  a row. The assertion, which judged the packet spacing whenever the tile
  was out of reset, fires at the second one.

So the assertion judged a protocol that the ports do not carry in shift.
The netlist was not at fault: equivalence of the two netlists passes with
``scan_en`` and ``test_mode`` held low.

Fix
---

The tile's pool-booking assertion in ``rtl/kfdp_tile.sv``, inside its
``ifndef SYNTHESIS`` block, is now judged only while ``scan_en`` is low. The
two lines were changed in place, so that the synthesized netlists and every
later stage stay as they were.

After
-----

The rebuilt scratch bench, with the changed RTL and the final netlist of
the layout of commit 89c05f5, ran both items of ``resets`` (``+seed=1`` and
``+seed=2``) from random starts 1 to 3 and from all ones: all eight runs
printed ``BENCH PASS``. This is the bench outside ``signoff``; the gatesim
check's own verdict is that of the next whole run.
