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
are equivalent under the inputs that the rest of the design gives them:

- ``kfdp_coef_bcast.sv:129``, ``bank_load`` stuck at 1. No port sequence
  tells it apart, and a formal proof under the stall controller's guarantee
  shows it equal to the RTL (see the bank load survivor below).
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
(``bank_load`` stuck at 1), proved equivalent below. That run compiled
its bench while the ``shear`` case was being added, so which bench it used
is not certain.

The bank load survivor
----------------------

With ``bank_load`` stuck at 1 at ``kfdp_coef_bcast.sv:129``, the registers
``bank_parity``, ``bank_stress_row`` and ``bank_velocity_row`` load
``bank_row`` in every cycle instead of only in the cycle of ``bank_load``.
They are read only while ``bank_active`` is high, in the two cycles after
the load, so the mutant differs from the RTL only if ``bank_row`` changes
over the edge that ends the load cycle. The stall controller never does
that. It changes ``bank_row`` at ``bank_start``, which ``bank_wait`` blocks
from the load until ``bank_done``, at ``strip_start``, which cannot meet a
load because ``START`` is refused while ``BUSY``, and in reset, which clears
``bank_active`` at the same edge. No bench test can therefore kill it, and
none was added.

The proof is a miter of the module and its mutant in
tb/kfdp_bank_load_miter.sv. It assumes on the inputs that ``bank_row``
keeps its value over the edge that ends a cycle with ``bank_load`` high and
the core out of reset, starts both copies from zeros, and asserts in every
cycle that the outputs are equal, and so are the profile table's chip
enable, write enable, address (when enabled), write data (when written) and
``read_pending``. The fakeram is replaced by one free word that both copies
read, which is sound because the table's pins are asserted equal. It was run
on the RTL of commit 6525a04, whose files in the proof are unchanged since,
from the repository root as follows, with bank_load.sby saved in the scratch
folder:

.. code-block:: sh

   mkdir -p /tmp/bank_load
   sed -e 's/^module kfdp_coef_bcast$/module kfdp_coef_bcast_mutant/' \
       -e "s/^    if (bank_load) begin$/    if (1'b1) begin/" \
       rtl/kfdp_coef_bcast.sv > /tmp/bank_load/kfdp_coef_bcast_mutant.sv
   cp rtl/kfdp_pkg.sv rtl/kfdp_clock_gate.sv rtl/kfdp_sram_256x64.sv \
      rtl/kfdp_coef_bcast.sv tb/gate/ICGx1_ASAP7_75t_R.sv \
      tb/kfdp_bank_load_miter.sv /tmp/bank_load/
   cd /tmp/bank_load && sby -f bank_load.sby

.. code-block:: ini

   [options]
   mode prove
   multiclock on

   [engines]
   abc pdr

   [script]
   read_slang -DSYNTHESIS --top kfdp_bank_load_miter kfdp_pkg.sv ICGx1_ASAP7_75t_R.sv kfdp_clock_gate.sv kfdp_sram_256x64.sv kfdp_coef_bcast.sv kfdp_coef_bcast_mutant.sv kfdp_bank_load_miter.sv
   prep -top kfdp_bank_load_miter
   setundef -zero -init

   [files]
   kfdp_pkg.sv
   ICGx1_ASAP7_75t_R.sv
   kfdp_clock_gate.sv
   kfdp_sram_256x64.sv
   kfdp_coef_bcast.sv
   kfdp_coef_bcast_mutant.sv
   kfdp_bank_load_miter.sv

``-DSYNTHESIS`` leaves out the module's own assertions, which the bench
judges. Two variants show that the miter can fail: one with the ``assume``
line deleted, and one whose mutant copy has ``1'b0`` in place of ``1'b1``.

========================================== ============ ===================================
Run                                        Engine       Result
========================================== ============ ===================================
mutant, with the assumption                abc pdr      PASS, proved in 54 to 66 s
mutant, without the assumption             abc bmc3     FAIL at step 5, table chip enable
                                                        and address differ
``bank_load`` stuck at 0 instead, with     abc bmc3     FAIL at step 3, table chip enable
the assumption                                          differs
========================================== ============ ===================================

The signoff bench may not reach inside the design, so the assumption is
checked by tb/kfdp_bank_row_check.sv, which is bound into
``kfdp_coef_bcast`` in a separate build of ``kfdp_tb``, made with the
Verilator command of signoff's bench build and that file added last. On the
RTL with the sixteen port select copies of DR-26, all twelve runs of design.json and ``+test=backpressure
+seed=4`` pass with it, and it saw 1,153 bank loads with no change of
``bank_row`` after one. On a copy of kfdp_stall.sv that adds one to
``bank_row`` in the cycle after each load, it fails on all 12 loads of the
``workload`` run, while that run's own checks still pass (2,560 beats
match, 4.00 points a cycle)::

   %Error: kfdp_bank_row_check.sv:21: Assertion failed in kfdp_tb.dut.u_coef.u_bcast.u_bank_row_check: kfdp_bank_row_check: bank_row changed from 0 to 1 after bank_load

This check is not part of ``signoff run``, so CI does not repeat it, and
signoff's mutant draw still lists the mutant as a survivor.

Draw on the RTL of DR-26
------------------------

``signoff run signoff/kfdp_top.toml --only lock,design,bench,coverage,mutants
-j 6`` on the RTL of commit 97716a8 and the bench of commit ffa0164 passed
every check in 618 s for the mutants: 30 of 30 caught over all modules and
18 of 20 in control logic, with 99.85% of lines and 99.62% of branches
covered. The survivors are ``bank_load`` stuck at 1, proved equivalent
above, and ``rtl/kfdp_feeder_input.sv:71``, the input stage's clock-gate
enable stuck at 1, which clocks the stage in cycles where its registers
would hold. The second one is proved equivalent in the functional mode
below.

The input gate survivor
-----------------------

With ``u_input.u_gate.enable`` stuck at 1 at ``kfdp_feeder_input.sv:71``,
the input stage is clocked in every cycle. In a cycle where the RTL's gate
is closed, ``ready_q``, ``stage_valid``, ``pop``, ``strip_start`` and
``mat_push`` are low and the core is out of reset, and every register of the
stage except ``stage_data`` reloads the value it holds. That rests on two
facts of the RTL: the head is valid whenever the ring holds a beat, and
while no beat is staged ``ready_q`` already equals ``active`` with fewer than
five beats counted. ``stage_data`` then takes ``si_data``, which reaches the
ports only through ``mat_index``. The material cache is its one reader, and
it copies ``mat_index`` into ``wait_beat`` in cycles without a push but uses
that copy only after a push. So the proof carries the cache in both halves.

tb/kfdp_feeder_gate_miter.sv holds two copies of ``kfdp_feeder_input``, the
second made by sed from the real file with the enable tied to ``1'b1``, and
each drives its own ``kfdp_coef_cache``. Both start from zeros, which is the
reset state of every control register, with equal data registers. In every
cycle it asserts that the stage's outputs are equal (``mat_index`` only with
``mat_push``), and so are the cache's outputs and its material table pins.
It also asserts that the state of both copies is equal (``stage_data`` only
with ``stage_valid``, ``wait_beat`` only with ``waiting_any``), together with
the two facts above, so that k-induction closes at depth 4. The fakeram is
replaced by one free word that both caches read, as for ``bank_load``.

The proof assumes ``scan_en`` low, which the specification requires in
``func``. A high ``scan_en`` switches every flop of the netlist to its scan
input, and the RTL does not model that. The first form of the miter, with
output assertions only and no assumption, failed on ``abc pdr`` after 24
minutes at step 25 on ``mat_coef``. ``scan_en`` had opened the queue gates
of the cache, which took ``mat_index`` in a cycle without a push.

It was run on the RTL of commit f950916, whose files in the proof are
unchanged since 97716a8, from the repository root as follows, with
feeder_gate.sby in an empty scratch folder ``$work``:

.. code-block:: sh

   sed -e 's/^module kfdp_feeder_input$/module kfdp_feeder_input_mutant/' \
       -e "s/^    \.enable(ready_q | stage_valid | pop | strip_start | mat_push | ~rst_n),$/    .enable(1'b1),/" \
       rtl/kfdp_feeder_input.sv > $work/kfdp_feeder_input_mutant.sv
   cp rtl/kfdp_pkg.sv rtl/kfdp_clock_gate.sv rtl/kfdp_sram_256x128.sv \
      rtl/kfdp_coef_cache.sv rtl/kfdp_feeder_input.sv \
      tb/gate/ICGx1_ASAP7_75t_R.sv tb/kfdp_feeder_gate_miter.sv $work/
   cd $work && sby -f feeder_gate.sby

.. code-block:: ini

   [options]
   mode prove
   multiclock on
   depth 4

   [engines]
   smtbmc yices

   [script]
   read_slang -DSYNTHESIS --top kfdp_feeder_gate_miter kfdp_pkg.sv ICGx1_ASAP7_75t_R.sv kfdp_clock_gate.sv kfdp_sram_256x128.sv kfdp_coef_cache.sv kfdp_feeder_input.sv kfdp_feeder_input_mutant.sv kfdp_feeder_gate_miter.sv
   prep -top kfdp_feeder_gate_miter
   memory_map
   setundef -zero -init

   [files]
   kfdp_pkg.sv
   ICGx1_ASAP7_75t_R.sv
   kfdp_clock_gate.sv
   kfdp_sram_256x128.sv
   kfdp_coef_cache.sv
   kfdp_feeder_input.sv
   kfdp_feeder_input_mutant.sv
   kfdp_feeder_gate_miter.sv

``memory_map`` turns the cache's ``tag`` and ``slot`` arrays into flops, so
that ``setundef`` starts them at zero in both copies too. Without it they
start free and unequal, and a pop of a beat that is not ready would tell the
copies apart for that reason alone. SBY v0.68 with Yices 2.7.0 reported:

.. code-block:: text

   engine_0.induction: ##   1:51:36  Temporal induction successful.
   summary: Elapsed clock time [H:MM:SS (secs)]: 1:51:42 (6702)
   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

The bad inputs ran from the same files in ``mode bmc`` at depth 12. A step is
half a clock cycle, because the clock is a free input.

============================================ ============= ====================================
Run                                          Engine        Result
============================================ ============= ====================================
enable stuck at 1, ``scan_en`` low           smtbmc yices  PASS, k-induction at depth 4,
                                                           in 6,702 s
enable stuck at 0 instead (``1'b0`` in sed)  smtbmc yices  FAIL at step 1, ``ready_q`` and
                                                           ``active`` differ
the same, state assertions removed,          smtbmc yices  FAIL at step 1, ``in_count``
depth 30                                                   differs
enable stuck at 1, ``assume`` line deleted   smtbmc yices  FAIL at step 3, the cache's
                                                           ``beat_index`` and ``beat_same``
                                                           differ
============================================ ============= ====================================

In the third run the RTL copy counts a pop that the other copy, never
clocked, misses. The proof shared the machine with a routing run, and the
same miter with its assertions in another order had passed in 2,353 s.
``abc pdr`` on the miter with its state assertions had not closed after 34
minutes, and the proof at depths 2 and 3 had not closed after an hour. All
three were stopped, so they give no result.

The assumption is checked by tb/kfdp_func_mode_check.sv, bound into
``kfdp_feeder_input`` in a separate build of ``kfdp_tb``, made with the
Verilator command of signoff's bench build and that file added last. It
fails a run where ``scan_en`` is high while the stage holds work, or where a
strip starts or a beat is taken after ``scan_en`` without a core reset in
between. All twelve runs of design.json and ``+test=backpressure +seed=4``
pass with it, and they took 38,315 beats. ``scan_en`` was high only in the
two resets runs, for 295 cycles each, during the shift-mode table writes. On
a copy of kfdp_tb.sv without the core reset after those writes, both resets
runs stop at the checker::

   [11066000] %Error: kfdp_func_mode_check.sv:34: Assertion failed in kfdp_tb.dut.u_input.u_func_mode_check: kfdp_func_mode_check: strip or beat after scan_en without a core reset

Several things were not checked. The proof starts from one reset state with
zeroed data registers. The core reset that follows the shift-mode writes
clears the control registers, but the data that shift mode leaves in the two
versions is not a start state of the proof. Only the cache is taken as the
reader of ``mat_index``, which was found by reading kfdp_coef.sv and
kfdp_top.sv, and the rest of the top is not in the miter. The default
``RING`` of 4 is the only depth proved, and the top does not override it.
``-DSYNTHESIS`` leaves out the module's own assertions, but the state they
read is asserted equal. The extra clocking of the mutant changes power and
not function. Neither the proof nor the check is part of ``signoff run``,
so CI does not repeat them, and signoff's mutant draw still lists the
mutant as a survivor.

Survivors on the RTL of commit 82ef91c
--------------------------------------

Commit 82ef91c changes kfdp_stall_seq.sv, kfdp_feeder.sv and kfdp_regs.sv,
and signoff's mutant draw on it leaves the same two control survivors. No
file that either proof reads has changed since the proof ran (6525a04 for
``bank_load`` and f950916 for the input gate). The two miters were added in
ffa0164 and 350dbe5 and are unchanged since. The checks below were run on
commit 83824c2, whose RTL and testbench are those of 82ef91c.

The ``bank_load`` proof was run again with the commands and bank_load.sby
given above, in a scratch folder. Its two failing variants used ``mode bmc``
with ``abc bmc3``. The input gate proof was not run again, because none of
its files changed and it takes about two hours, so its result of f950916
stands for this RTL.

Both checkers were built again with the Verilator command of
``signoff run signoff/kfdp_top.toml --only lock,design,bench -j 3``, which
passed 16 of 16 bench items, and the checker file added last. Every run of
design.json and ``+test=backpressure +seed=4`` passed with each checker. The
earlier figures below are for the same thirteen runs.

========================================== ============================ ==============================
Check                                      RTL of DR-26                 RTL of 82ef91c
========================================== ============================ ==============================
``bank_load`` stuck at 1, ``abc pdr``      PASS in 54 to 66 s           PASS in 26 s
the same without the ``assume``            FAIL at step 5               FAIL at step 5, table chip
                                                                        enable and address differ
``bank_load`` stuck at 0                   FAIL at step 3               FAIL at step 3, table chip
                                                                        enable and address differ
input gate enable stuck at 1               PASS in 6,702 s              not run, files unchanged
kfdp_bank_row_check, 13 runs               1,153 loads, no change       1,236 loads, no change
                                                                        (1,092 in design.json's 12)
kfdp_func_mode_check, 13 runs              38,315 beats                 39,971 beats
                                                                        (34,985 in design.json's 12)
========================================== ============================ ==============================

``scan_en`` was again high only in the two resets runs, for 295 cycles each.
The bad inputs of the earlier sections still fail. A copy of kfdp_stall.sv
that adds one to ``bank_row`` in the cycle after each load stops the
``workload`` run at its first load, and a copy of kfdp_tb.sv without the
core reset after the shift-mode writes stops both resets runs::

   [2468000] %Error: kfdp_bank_row_check.sv:21: Assertion failed in kfdp_tb.dut.u_coef.u_bcast.u_bank_row_check: kfdp_bank_row_check: bank_row changed from 0 to 1 after bank_load
   [11066000] %Error: kfdp_func_mode_check.sv:34: Assertion failed in kfdp_tb.dut.u_input.u_func_mode_check: kfdp_func_mode_check: strip or beat after scan_en without a core reset

With ``+verilator+error+limit+1000`` the altered ``workload`` run reports
all 12 loads and its own checks pass (2,560 beats match, 4.00 points a
cycle), but it then exits with status 0. The checkers must therefore be run
at Verilator's default error limit, where the first failure stops the run
with status 1. Neither proof nor checker is part of ``signoff run``, so CI
does not repeat them, and the limits of the input gate proof listed above
still apply.
