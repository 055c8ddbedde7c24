RTL freeze
==========

The RTL is frozen at commit 3781b90. Its last change put the state-out
stream behind an output register and gated ``so_valid`` and ``si_ready`` by
the ``rst_n`` port (DR-19), because the top's placement missed the
``so_*`` budget by 352 ps.

On that RTL, ``signoff run signoff/kfdp_top.toml --only lock,design,bench``
passed 16 of 16 bench items in 56 s, with 4.00 interior points a cycle in
the workload and layered runs, and ``--only coverage,mutants`` passed with
99.8% of lines, 99.8% of branches, 28 of 30 mutants over all modules and
16 of 20 in control logic (runs/mutants.rst). Coverage and mutants are part
of ``make ci``.

A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit and in doc/design_review.rst.

Known open items at freeze: the top is 93,976 cells at synthesis against
the allowed 60,000 (runs/top_size.rst), and six mutants survive.

Changes after freeze
--------------------

Commit 88cbec5 (DR-22) guards the RTL's hazard checks with a
simulation-only flag that is set at a clock edge inside reset, because
sign-off's gate-level runs from an all-ones start stopped at time 0 on the
output ring's overflow check. Both levels' synthesized netlists are
identical to those of the freeze apart from Yosys source attributes, so the
layouts stand. On that RTL the top's bench passed 16 of 16 items with
99.85% of lines and 99.60% of branches covered (``--only
design,bench,coverage``), and the tile's whole run of commit 46bfadf passed
its bench, coverage and mutants checks.

Commit d9896e0 (DR-23) loads the input ring, the input head and the output
register through register enables in place of three kinds of clock gate,
because the top's clock-tree stage of commit 390c9e9 reported gating checks
of -142, -138 and -169 ps on them. On that RTL ``signoff run
signoff/kfdp_top.toml --only lock,design,bench,coverage`` passed 16 of 16
bench items with 4.00 interior points a cycle, and ``--only mutants`` caught
30 of 30 over all modules and 19 of 20 in control logic in 2,000 s. The
mutants run compiled the bench while the ``shear`` case of commit d6bcdca
was being added, so which bench it used is not certain. The tile's RTL is
unchanged.

The change of DR-24 registers the stream ports. ``si_valid`` and
``si_data`` load a port stage, from which the input head and ring load, and
two output registers take turns at ``so_data`` behind a pointer, because
the top's clock-tree stage of commit 0ebe7ae missed setup by up to 214 ps on
the stream ports' enables. In a separate checkout with this RTL,
``signoff run signoff/kfdp_top.toml --only lock,design,bench,coverage -j 4``
passed 16 of 16 bench items with 4.00 interior points a cycle in the
workload, layered and staggered runs, and 99.85% of lines and 99.61% of
branches covered. ``--only mutants -j 4`` caught 30 of 30 over all modules
and 18 of 20 in control logic in 781 s. The control survivors are the input
unit's clock gate enable stuck at 1, whose proof did not finish, and one in
``kfdp_coef_bcast``. ``make xcheck`` passed. On commit c039842 in the main checkout the same
bench and coverage run passed again (16 of 16 items in 57 s). The RTL has
not been placed yet.

Commit f3c54ad (DR-25) judges the tile's pool-booking assertion only while
``scan_en`` is low, because the top's gate-level test ``resets`` failed on
the final netlist when the top's chains shifted data into the tiles'
packet ports (runs/gatesim.rst). The two lines changed in place inside the
simulation-only block, and ``make views`` found both levels' synthesized
netlists unchanged ("same netlist, later stages kept"), so the layouts
stand.

Commit 82ef91c (DR-27, DR-28) mends two faults of the top's RTL that two new
tests showed. ``edges`` failed on the RTL before it at beat 11 of the
``one_row`` case ("one_row: 17 state-out beats expected, 18 taken"), and
``registers`` at beat 0 of the ``shell`` case after words staged across a
core reset. On the mended RTL ``signoff run signoff/kfdp_top.toml --only
lock,design,bench,coverage,mutants -j 6`` passed 16 of 16 bench items with
4.00 interior points a cycle, 99.85% of lines and 99.62% of branches
covered, and 30 of 30 mutants over all modules and 18 of 20 in control
logic in 542 s, the survivors the two proved in runs/mutants.rst. The tile's
RTL is unchanged. The top synthesizes to 102,135 cells and is laid out
again from synthesis.
