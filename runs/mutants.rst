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

Run on the RTL of commit 3781b90
--------------------------------

``signoff run signoff/kfdp_top.toml --only coverage,mutants -j 6`` on the
RTL with the output register of DR-19 caught 28 of 30 mutants over all
modules (93.3%) and 16 of 20 in control logic (80.0%), and took 829 s.
Coverage was 99.8% of lines and 99.8% of branches.

The ``sxz`` shift compare at ``kfdp_tile_update.sv:97`` survives again. The
second survivor over all modules is new to this draw: the cache's
``ready[second_head]`` term at ``kfdp_coef_cache.sv:335`` stuck at 1 for
entry 4, which the bench does not reach with a second head in entry 4 whose
refill is still outstanding. The four control survivors are the same as
before. None of the six has a new test yet.

Tests for the survivors
-----------------------

Four survivors got tests, and the RTL is unchanged. The ``misses`` case
(edges run) has one beat in each row with four new materials, landing on a
different queue slot each row, which must wait for its refills. The
``staggered`` case (layered run) sets the ``sxz`` scale shift to 9, which
none of the other cases used, and gives lane 3 the previous beat's material
in every beat, so each beat has exactly one miss and the strip must keep
4.00 points a cycle (figure ``bench_staggered_points_per_cycle``). Both
resets runs end with table writes in shift mode, which must be lost because
the SRAMs are disabled there.

``signoff run signoff/kfdp_top.toml --only coverage,mutants -j 3`` then
caught 30 of 30 mutants over all modules and 18 of 20 in control logic, with
99.84% of lines and 99.79% of branches covered. The two control survivors
are taken to be equivalent by reasoning, and no proof was run:

- ``kfdp_coef_bcast.sv:129``, ``bank_load`` stuck at 1. The stall controller
  changes ``bank_row`` only on the edge that raises ``bank_load`` and not
  again until ``bank_done`` returns six or more cycles later, and the
  coefficient unit reads the row only in the next two cycles, so loading it
  every cycle gives the same value whenever it is used.
- ``kfdp_sram_256x64.sv:37``, ``~write_en`` stuck at 1 in ``read_pending`` of
  a west auxiliary store. It differs only when a read and a write meet in one
  cycle, and in the auxiliary store the write comes two front cycles after a
  shell slot's first cycle while the read comes in its second, so they never
  meet. The wrapper's one-access assertion never fired.

The bench with these additions passes 16 of 16 items in 53 s.

The tile's own draw
-------------------

The tile's whole run of commit 46bfadf, through the top's bench, caught 29
of 30 mutants over all modules and 20 of 20 in control logic. The survivor
is ``kfdp_tile_multiplier.sv:91``, bit 37 of the 39-bit ``sum_q`` of
multiplier 0 stuck at 1. No test has been added for it yet, and whether any
product in the bench's cases sets that bit has not been checked.

The ``shear`` case (commit d6bcdca) answers it. Bit 37 of the carry-save
sum is 0 only for a ``cq * exz`` product above about 2^34.8, which needs
full-range velocities of alternating sign and a full-range ``cq`` of the
opposite sign. In the ``edges`` run the case fails on that mutant (six
``rxz`` beats of tile 0 at +32767 where -32768 is expected) and passes on
the RTL. ``signoff run signoff/kfdp_tile.toml --only mutants -j 4`` on
commit 81f3afc then caught 30 of 30 over all modules and 20 of 20 in control
logic, in 282 s.

On the RTL of commit d9896e0 (DR-23), ``signoff run signoff/kfdp_top.toml
--only mutants -j 2`` caught 30 of 30 over all modules and 19 of 20 in
control logic, in 2,000 s. The control survivor is ``kfdp_coef_bcast.sv:129``
(``bank_load`` stuck at 1), taken to be equivalent above. That run compiled
its bench while the ``shear`` case was being added, so which bench it used
is not certain.
