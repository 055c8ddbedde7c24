Mutants of the top-level bench
==============================

``signoff run signoff/kfdp_top.toml --only coverage,mutants -j 4`` on the
RTL of commit 9ccdd47 caught 25 of the 30 mutants drawn over all modules
(83.3%, the bar is 85%) and 16 of the 20 in control logic (80%, bar 70%).
Coverage passed at the same time. The survivors over all modules were:

=========================================== ===================================================
Survivor                                    What the bench lacked
=========================================== ===================================================
``kfdp_tile_update.sv:97`` shift compare    a strip with an ``sxz`` scale shift of 5
``kfdp_stall.sv:190`` row padding           a check that a one-group row takes 64 cycles
``kfdp_tile_round.sv:29`` saturation sign   negative saturation of ``rxz`` and ``vz``
``kfdp_feeder_output.sv:91`` push order     (none found: the two pushes never meet)
``kfdp_tile_pool.sv:215`` ``psi`` limit     negative saturation of a CPML recursion
=========================================== ===================================================

The extremes case (full-range fields, ``psi``, coefficients and profiles,
scale shifts from 0 to 15) and the row-spacing check of the narrow strip were
added to the ``edges`` run. The rerun with ``--only bench,mutants -j 6``
caught 28 of 30 over all modules and 16 of 20 in control logic, and took
850 s.

======================== ============ ============
Run                      All modules  Control
======================== ============ ============
before the extremes case 25 of 30     16 of 20
after                    28 of 30     16 of 20
======================== ============ ============

Two survivors over all modules remain. The ``sxz`` shift compare at
``kfdp_tile_update.sv:97`` survives with a shift of 5 in the extremes case,
so the mutated compare is not the one that shift selects. The push order in
the output assembly looks unreachable, since a state beat and an auxiliary
beat are never pushed in one cycle, but no proof was run. Four control
survivors remain: a bank-load condition, a cache tag compare, an SRAM
wrapper's test-mode gate and its read-pending term.
