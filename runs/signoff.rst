Sign-off runs
=============

kfdp_tile, first whole run
--------------------------

``signoff run signoff/kfdp_tile.toml -j 8 --record`` on the routed tile of
commit 18688a6 (the RTL of the freeze, routed with the flow of that commit)
ended in SIGNOFF FAIL and wrote its figures to runs/signoff.csv. Detailed
routing had ended with no violation, and the final stage streamed the GDS.

=========== ======================================================================
Check       Result
=========== ======================================================================
drc         0 violations in the 36 windows the deck ran on, 15,800 stock markers not judged
lvs         metal and vias traced to every pin (ASAP7 has no LVS deck)
routing     0 router violations, 312,412 um of signal wire, 618,872 vias
equiv, rtl  final netlist proved equal to the synthesized one and matched to the RTL
crossings   passed (one clock)
power, ir   13.97 mW on the workload, static drop 0.19% (limit 1.0%)
clocks      latency 293 ps and skew 109 ps at SS, clock slew 52 ps
slack       setup -6.5 ps at SS on 3 of 14,570 endpoints, hold +1.0 ps (SS), +4.0 ps (FF)
electrical  47 pins over the 320 ps slew limit at SS, worst 351 ps
gatesim     every bench run fails from an all-ones start, on the synthesized netlist
structure   ``test_mode`` unread; listed under [[allow]] since, and ``--only structure`` then passed
=========== ======================================================================

Every other check that failed did so only because its row in
signoff/pending named a miss that no longer exists, and those rows were
removed. The worst setup path runs from ``u_broadcast/scale[22]`` to
``u_update/rxx_partial_10[32]``, the broadcast's fanout to the multiplier
pool, and the slew misses are on the broadcast's own scale and x-profile
flops. From ones, the RTL output ring's overflow assertion in
``kfdp_feeder_output`` fires before the core reset reaches the ring, so the
gate-level runs stop at once. No ECO has been made: the ECO stage stopped
with EST-0104 on the routed tile and is not part of the flow.

The flow's own final report read a hold slack of -35.6 ps at the fast
corner on the tile's broadcast-to-update paths, where signoff reads +4.0 ps.
The two differ in their treatment of the fast corner and were not
reconciled.

The tile's own floorplan check on the final database passed (utilization
58.03% of the floorplan's cell area), and ``make scan-tile`` flushed all
eight chains of 903 to 909 flops on the final netlist.

kfdp_tile, second whole run
---------------------------

The tile's ECO stage (runs/eco.rst) swapped nine cells to SLVT on the routed
database, and the final stage now reads its SPEF back for each corner.
``signoff run signoff/kfdp_tile.toml -j 6 --record`` on that database took
30 minutes and ended in SIGNOFF FAIL with 24 checks passed:

=========== ======================================================================
Check       Result
=========== ======================================================================
slack       setup +6.7 ps at SS, hold +1.0 ps at SS and +4.0 ps at FF
electrical  open: 9 pins over the 320 ps slew limit at SS, worst 328.5 ps, all on net3534
gatesim     24 of 24 items, from three random starts and from all ones, on both netlists
drc, lvs    passed, 15,800 stock markers in the 36 windows the deck ran on, not judged
others      design, bench, coverage, mutants, size, equiv, rtl, structure, crossings,
            placement, grid, routing, power (13.97 mW), ir, corners, parasitics, clocks,
            sdc, constrained and exceptions passed
=========== ======================================================================

The slack check failed only on its row in signoff/pending, which named the
setup miss that the ECO had closed. The row was removed, and
``--only slack,electrical --record`` renewed those figures. Gate-level runs
pass from all ones because the RTL's hazard checks now wait for a clock edge
inside reset before they judge.

kfdp_tile, third whole run
--------------------------

``signoff run signoff/kfdp_tile.toml -j 6 --record`` on commit 90119d8, with
the tile's layout of commit 46bfadf and the bench with the ``shear`` case,
took 34 minutes and ended in SIGNOFF OPEN: 25 checks passed and the one
failure, electrical (9 pins on net3534), is on the pending list. Its
figures equal those of the second run, so runs/signoff.csv is unchanged.
The mutants check caught 30 of 30 over all modules and 20 of 20 in control
logic, and gatesim passed from all four starts.

kfdp_tile, fourth whole run
---------------------------

The ECO stage of commit b962120 (runs/eco.rst) closed the slew on net3534.
``signoff run signoff/kfdp_tile.toml -j 8 --record`` on that layout took 26
minutes and ended in SIGNOFF FAIL with 25 checks passed, gatesim, drc and
lvs among them. The one failure was electrical, and only on its row in
signoff/pending, which named the slew miss that the stage had closed. The
row was removed, and ``--only electrical,slack --record`` then passed 13 of
13 and 30 of 30 items:

=========== ======================================================================
Check       Result
=========== ======================================================================
slack       setup +6.7 ps, hold +3.2 ps (worst corners)
electrical  no pin over a slew, capacitance or fanout limit
power, ir   13.97 mW on the workload, static drop 0.19%
mutants     30 of 30 over all modules, 20 of 20 in control logic
=========== ======================================================================

kfdp_tile, fifth whole run: SIGNOFF PASS
----------------------------------------

On commit f3fdc95, whose tile RTL and flow are those of commit b962120,
``make route-tile abstract-tile`` found every stage unchanged, and
``signoff run signoff/kfdp_tile.toml -j 8 --record`` took about 32 minutes
and ended in ``SIGNOFF PASS kfdp_tile: 26 passed``, with frozen, macros,
antenna, rebuilt, levels, goals, faults and record not applicable. Its
figures are those of the fourth run, so runs/signoff.csv did not change:
setup +6.7 ps and hold +3.2 ps, 13.974 mW, 53,272 cells at synthesis,
29,446 timed endpoints, and 4.00 points a cycle in all three bench runs.

kfdp_tile, sixth whole run: SIGNOFF PASS
----------------------------------------

On commit b0b7d0d, whose tile RTL and flow are those of commit 16b4e6f and
whose tile was built from synthesis on commit e26f9ea,
``signoff run signoff/kfdp_tile.toml -j 4 --record`` took 1,815 s beside
the top's ECO route and ended in ``SIGNOFF PASS kfdp_tile: 27 passed``,
with frozen, macros, antenna, rebuilt, levels, faults and record not
applicable. Its 20 figures equal those already in runs/signoff.csv: setup
+5.3 ps and hold +5.2 ps, 14.356 mW, 53,272 cells at synthesis, 29,446
timed endpoints, and 4.00 points a cycle in all three bench runs.

kfdp_top
--------

The top has no whole run: it was placed and its clock tree was built
(runs/clock_tree.rst, DR-21), but it was not routed.

kfdp_top, first whole runs
--------------------------

The routed top (ninth clock tree, flow of commit 89c05f5) was streamed to
GDS, and ``signoff run signoff/kfdp_top.toml -j 8 --record`` started on it.
The first attempt was killed by the kernel's out-of-memory handler after
59 minutes, with the project's scan shift simulation, the idle-power
gate-level build and a trial global route running beside it; it recorded
nothing. Before it stopped it had passed lock, design, bench (16 of 16),
coverage, structure, crossings and equivalence (the last three and antenna
failed only because their rows in signoff/pending named misses that no
longer exist, and those rows were removed), and found the size miss that
is listed (94,994 cells, buffers and ties aside, against 60,000).

The second attempt ran with less beside it (the idle-power simulation and,
under a memory limit, the scan shift simulation). It ended in SIGNOFF FAIL after 9,244 s and wrote 21 figures to
runs/signoff.csv. Eight checks passed outright; every other failed check
failed only because its row in signoff/pending named a miss that no
longer exists (those rows were removed); open were gatesim, size, ir,
slack, clocks, electrical and levels:

=========== ==================================================================
Check       Result
=========== ==================================================================
size        94,994 cells against 60,000, listed (runs/top_size.rst)
bench       16 of 16 items
gatesim     22 of 24: test ``resets`` fails on the final netlist from seeds 1
            to 3 and from all ones, at 10,575 ns, with the tile's assertion
            "packet books a multiplier window twice" in ``u_tile_6``; the
            synthesis netlist passes every run
electrical  934 pins over the 320 ps slew limit at SS, 29 at TT and FF; worst
            the cloned clock gates' scan-enable pins, 2.041 ns
slack       func, SS: output setup -271.2 ps (``so_data``, 503 of 563 port
            endpoints), setup -370.7 ps from ``scan_in[1]`` (65 endpoints),
            hold -45.8 ps; FF: hold -43.3 ps on 3,239 endpoints; shift, SS:
            output setup -1,533 ps from ``rst_n`` to ``si_ready``, hold
            -449.2 ps from ``u_regport.req_level`` into the synchroniser's
            first stage ``u_regs/u_req_sync.stage1``
ir          static drop 7.30% on VDD and 5.20% on VSS against 2.0%, worst at
            the broadcast table's SRAM ``u_coef.u_bcast/u_table/u_macro`` at
            (567.8, 150.8) um
clocks      stream port registers spread 95.9 ps at SS around their mean
            against 47.15 ps; clock slew 80.1 ps at TT on 2 pins
grid,       pass; their pending rows were removed
corners,
parasitics,
power, rtl,
macros,
lvs, sdc,
constrained,
exceptions,
routing,
drc
levels      no run of the tile's own judged the tile's GDS, which was streamed
            again after the tile's whole run (same netlist and views)
=========== ==================================================================

DRC ran its deck on 531 of the die's 2,655 windows with no violation;
the SRAMs are black boxes taken as their LEF pins.

The gate-level run is functional, without cell delays
(``-DFUNCTIONAL``), and the equivalence check passed on the same netlist
with the scan and test inputs at 0; what makes the ``resets`` run differ
from the synthesis netlist's was not read. The shift mode's hold miss at the synchroniser and its
``rst_n`` to ``si_ready`` output path were not read either.

make signoff on commit f3c54ad
------------------------------

``make signoff`` ran as one command on commit f3c54ad, from 13:30 to 17:16
(3 h 46 min). Its first step, ``make views``, found every stage of both
levels unchanged: the two lines of DR-25 left both synthesized netlists as
they were (runs/freeze.rst). It then ran each level's run and each own
script two at a time, with their logs in build/verdicts/, and ended with
``signoff: failed: signoff-top flat-timing clock-tree``.

======================= ======== ==================================================
Step                    Verdict  Figures
======================= ======== ==================================================
check-floorplan-final   pass     both levels, 0 misses; die aspect 1.298, channels
                                 11.95 um
scan-tile               pass     8 chains of 903 to 909 flops
scan-top                pass     16 chains with the tiles' netlists, Verilator build
                                 829 s at 9.7 GB
xcheck                  pass     1,045 ``clk`` and 196 ``cfg_clk`` cycles, 0 failures
slvt                    pass     18.1% of 624,753 standard cells
idle-power              pass     3.95% of the workload's standard-cell power at TT
                                 (5.54% with the SRAMs), without parasitics
signoff-tile            pass     SIGNOFF PASS, 26 checks passed, 25 min; its figures
                                 are those of its earlier runs
signoff-top             fail     SIGNOFF FAIL after 10,014 s, see below
flat-timing             fail     func SS: setup -362.7 ps, hold -45.8 ps, into the
                                 tiles -35.1 ps (setup), out of them -24.5 ps
                                 (hold); func FF: hold -43.3 ps; shift SS: setup
                                 -1,533.0 ps, hold -45.8 ps
clock-tree              fail     clk at SS: insertion 851.9 ps, spread 270.2 ps,
                                 path skew 383.6 ps; at FF 169.3 and 235.6 ps of
                                 spread and path skew; ``cfg_clk`` meets both
======================= ======== ==================================================

The flat shift sessions read the shift SDC after commit 60c17b3 had put the
resets' bound back at 943 ps while they were running, so their shift figures
are those of that SDC; the func figures and every other step are those of
commit f3c54ad.

The top's run ended in ``SIGNOFF FAIL kfdp_top (not signed off): 21 passed;
failed: gatesim, sdc, levels; open: size, ir, slack, clocks, electrical``.

=========== ==================================================================
Check       Result
=========== ==================================================================
gatesim     every bench run passes on both netlists from every start (24 of
            25 items); the item that fails is the pending row for the test
            ``resets``, under which nothing fails any more (row removed)
levels      the tile's run of the same command judged its GDS; the item that
            fails is the pending row, under which nothing fails (row removed)
sdc         22 of 23: the shift mode bounded the resets to 8 ns, and the
            locked limit allows 0.943 ns in every mode (bound put back at
            943 ps in commit 60c17b3)
slack       30 of 42: func output setup -271.2 ps (``so_data``), setup
            -370.7 ps from ``scan_in[1]`` into the chains' first SI pins,
            hold -45.8 ps (SS), -37.0 ps (TT), -43.3 ps (FF) in both modes;
            the shift mode's hold miss at the register port's synchroniser
            (-449.2 ps in the second whole run) is gone, and with the 8 ns
            reset bound its setup passed
ir          static drop 7.52% on VDD at the broadcast table's SRAM and 5.42%
            on VSS at ``clkbuf_leaf_336_clk_regs``, against 2.0%
clocks      11 of 16: the stream port registers spread 95.9 ps at SS against
            47.15 ps; clock slew 80.1 ps at TT on 2 pins
electrical  7 of 13: 934 pins over the slew limit at SS, 29 at TT and FF
size        94,994 cells against 60,000
=========== ==================================================================

Lock, design, bench (16 of 16), structure, coverage, equivalence,
crossings, placement, mutants, grid, parasitics, corners, power, rtl,
exceptions, constrained, macros, LVS, routing, DRC (531 windows) and goals
passed. The power figure rose from 228.8 mW to 340.6 mW, by 111.8 mW, which
is eight times the tile's 13.97 mW; this run notes that each ``kfdp_tile``
counts with the 13.97 mW of its own run. That the second whole run, which
found no current run of the tile, left the tiles out is an inference: its
report was emptied by the later runs and was not read.

make signoff on commit 711c845
------------------------------

``make signoff`` ran as one command on commit 711c845, from 19:17 to 23:06
(3 h 49 min), with the shift resets at the 943 ps bound of commit 60c17b3
and without the pending rows for gatesim and levels. ``make views`` found
every stage of both levels unchanged, so both layouts are those of the run
on commit f3c54ad (top built by the flow of commit 89c05f5). The command
ended with ``signoff: failed: flat-timing clock-tree``.

======================= ======== ==================================================
Step                    Verdict  Figures
======================= ======== ==================================================
check-floorplan-final   pass     both levels, 0 misses
scan-tile               pass     8 chains
scan-top                pass     16 chains with the tiles' netlists, 18 min
xcheck                  pass     0 failures
slvt                    pass     18.1% of all standard cells
idle-power              pass     3.95% of the workload's standard-cell power at TT
                                 (5.54% with the SRAMs), without parasitics
signoff-tile            pass     SIGNOFF PASS, 26 checks passed, 30 min
signoff-top             pass     SIGNOFF OPEN after 10,405 s, every miss under a
                                 pending row, see below
flat-timing             fail     func SS: setup -362.7 ps, hold -45.8 ps, into the
                                 tiles -35.1 ps (setup), out of them -24.5 ps
                                 (hold); func FF: setup -162.3 ps, hold -43.3 ps;
                                 shift SS: setup -1,533.0 ps, hold -45.8 ps; shift
                                 FF: setup -1,343.0 ps, hold -43.3 ps
clock-tree              fail     clk at SS: insertion 851.9 ps, spread 270.2 ps,
                                 path skew 383.6 ps; at FF 523.0, 169.3 and
                                 235.6 ps; ``cfg_clk`` meets both
======================= ======== ==================================================

The make target of the top's run passes because the command exits without
error on SIGNOFF OPEN; the top is not signed off. Its run ended in
``SIGNOFF OPEN kfdp_top (not signed off): 24 passed; open: size, ir,
slack, clocks, electrical``. Against the run on commit f3c54ad, gatesim
(24 of 24), levels (1 of 1) and sdc (23 of 23) now pass, and the open
checks read the same figures on the same layout:

=========== ==================================================================
Check       Result
=========== ==================================================================
slack       27 of 42: func output setup -271.2 ps (``so_data[473]``), setup
            -370.7 ps from ``scan_in[1]`` into the SI pin of
            ``u_regs/u_req_sync.q`` (65 endpoints at SS), hold -45.8 ps (SS,
            219 endpoints), -37.0 ps (TT), -43.3 ps (FF, 3,239 endpoints) in
            both modes; in shift, ``rst_n`` to ``si_ready`` -1,533 ps at SS
            and -1,413 ps at TT under the 943 ps reset bound
ir          7.52% on VDD at ``u_coef.u_bcast/u_table/u_macro`` and 5.42% on
            VSS at ``clkbuf_leaf_336_clk_regs``, against 2.0%
clocks      11 of 16: stream port registers spread 95.9 ps (SS), 71.4 ps
            (TT), 58.5 ps (FF) against 47.15 ps; clock slew 80.1 ps at TT on
            2 pins of ``u_output``
electrical  7 of 13: 934 pins over the 320 ps slew limit at SS, 29 at TT and
            FF, the worst the cloned clock gates' SE pins at 2.041 ns
size        94,994 cells against 60,000
=========== ==================================================================

Lock, design, bench (16 of 16), structure, coverage, equivalence,
placement, crossings, gatesim, mutants, parasitics, corners, grid, power
(340.6 mW), rtl, exceptions, constrained, sdc, macros, LVS, routing, DRC
(531 of 2,655 windows drawn) and goals passed, and levels found the tile's
run. Both runs recorded their figures in runs/signoff.csv; the top's
``max_delays_ns`` went from 8.943 to 0.943 and its ``setup_slack_ns`` from
-0.371 to -1.533 with the reset bound.

The signoff command judges each level's own misses against signoff/pending;
the project's flat-timing and clock-tree scripts fail on their misses
whatever that file says, and their rows there record the figures above.

Tile on the flow of commit 16b4e6f
----------------------------------

The tile was built again from synthesis with its new leaf balancing, the
DRT-1231 retry in its ECO and slew repaired with a margin at global route
(runs/eco.rst), and ``signoff run signoff/kfdp_tile.toml -j 6`` judged it on
commit cc00811. Every check passed but ``record``, whose power figure was
2.7% over the recorded one of the older layout::

   fail power_mw: 14.356, recorded as 13.974 (within 0.279)

The run was repeated with ``--record`` (-j 8, 13 min 53 s), which wrote the
new figures to runs/signoff.csv, and ended in SIGNOFF PASS with 27 checks
passed:

=========== ==================================================================
Check       Result
=========== ==================================================================
slack       setup +5.3 ps at SS, hold +9.3 ps at SS, +10.3 ps at TT and +5.2 ps
            at FF, 30 of 30 items
electrical  0 pins over the slew limit, the worst 296 ps against 320 ps
clocks      port registers within 19.9 ps of their mean at SS, clock slew
            53.9 ps at TT against 60 ps
ir          0.183% on VDD and 0.194% on VSS against 0.5%
routing     0 violations, 0 shorts, 0 opens of 60,223 signal nets
gatesim     24 of 24 items from three random starts and from all ones
mutants     30 of 30 over all modules and 20 of 20 in control logic
power       14.36 mW on the workload at TT
=========== ==================================================================

DRC, LVS, equivalence, crossings, bench (15 of 15), coverage and the rest
passed too. The final database's mean clock arrival is 282 ps at SS and
166 ps at FF (``clock_insertion.tcl``), against 293 and 169 ps for the tile
of commit b962120. The top has not yet been judged against this tile.

Tile built again on a new machine (commit e26f9ea)
--------------------------------------------------

The machine was replaced and the build folder went with it, so the tile was
built again from synthesis by ``make route-tile abstract-tile`` on commit
e26f9ea, whose tile RTL and flow are those of the run above. Its stages
gave the same figures: 53,272 cells at synthesis, 0 router violations
after the route stage (4,410 s at twelve threads), and an ECO from -3.7 to
+5.3 ps of setup at SS with 13 threshold swaps and no routing.
``signoff run signoff/kfdp_tile.toml -j 8 --record`` then ended in SIGNOFF
PASS with 27 checks passed in 14 min 28 s, and its 20 figures left
runs/signoff.csv as it was: setup +5.3 ps and hold +5.2 ps, 14.356 mW,
313,930 um of wire.

kfdp_top of RTL 82ef91c, first run on its ECO layout: SIGNOFF FAIL
------------------------------------------------------------------

``signoff run signoff/kfdp_top.toml -j 13 --record`` on commit 07545b7,
with the top's ECO stage of commit b0b7d0d, took 5,463 s and ended in
``SIGNOFF FAIL kfdp_top (not signed off): 23 passed; failed: macros, ir,
lvs; open: slack, clocks, electrical``:

=========== ==================================================================
Check       Result
=========== ==================================================================
macros      14 of 15: the tile's master in the top's database differs from
            build/kfdp_tile/kfdp_tile.lef in its 12 obstructions (M1 to M6
            and the six threshold layers)
lvs         6 of 7: one short, ``net16620`` to the inside of ``u_tile_4``
ir          the drop passes (1.03% on VDD and 0.96% on VSS at
            ``clock_trunk_3_2``, against 2.5%), and the check fails only
            because its pending row names a miss that no longer exists
slack       35 of 42: setup -100.6 ps at SS (66 endpoints); hold -7.5 ps
            (SS), -4.9 ps (TT), -7.0 ps (FF, 98 endpoints)
clocks      13 of 16: one port register, ``u_regs/prof_addr[7]``, 51.2 ps
            from the mean against 47.15 ps, and a clock slew of 137.3 ps at
            TT on its clock pin, driven by the clone
            ``u_regs_u_regs_gate_u_icg_tap53`` (ICGx1) about 95 um away
electrical  7 of 13: 82 pins over the slew limit at SS, 2 at TT and FF
=========== ==================================================================

Bench (16 of 16), coverage (99.85% lines, 99.62% branches), mutants (30 of
30, 18 of 20 in control logic), gatesim (24 of 24), equivalence,
structure, crossings, grid, placement, power (347.7 mW), rtl, parasitics,
corners, constrained, sdc, exceptions, DRC (531 windows drawn), routing,
levels and goals passed.

The top was floorplanned against the placed tile's abstract, and its
database keeps that abstract's obstructions, x 0.540 to 67.716 um and y up
to 172.283 um on every layer. The routed tile's abstract, which sign-off
reads, covers x 0.247 to 67.739 um and y up to 172.319 um, since the
routed tile's wires come nearer its edges. The top's router could use the
strips between the two, where the tile has metal: the short of
``net16620`` lies on such a strip of ``u_tile_4``. The flow's note that
the top takes only the tile's outline and pins from the abstract was
wrong for the obstructions. The fix is in runs/eco.rst.

kfdp_top of RTL 82ef91c, layout of commit 530c273: SIGNOFF OPEN
---------------------------------------------------------------

``signoff run signoff/kfdp_top.toml -j 12 --record`` on commit 2c18cd4,
on the top whose ECO stage (commit b642a7e) routed against the routed
tile's obstructions and whose ``master`` stage (commit 530c273) gave the
database the tile's master of its present LEF, took 4,509 s and ended in
``SIGNOFF OPEN kfdp_top (not signed off): 26 passed; open: slack, clocks,
electrical``, with frozen, antenna, rebuilt, faults and record not
applicable. Macros (15 of 15), LVS (7 of 7, no short), DRC (531 windows
drawn), routing, IR (1.03% on VDD and 0.96% on VSS at
``clock_trunk_3_2``, against 2.5%), power (347.7 mW), gatesim (24 of 24),
bench (16 of 16), coverage, mutants, equivalence, crossings, grid,
placement, rtl, parasitics, corners, size, structure, design, lock, sdc
(23 of 23), constrained, exceptions, levels and goals passed. Open, each
under its row in signoff/pending:

=========== ==================================================================
Check       Result
=========== ==================================================================
slack       35 of 42: setup -104.7 ps at SS (81 of 61,576 endpoints), from
            ``u_regs/access_addr[0]`` to the clock gate
            ``u_regs_u_regs_gate_u_icg_tap51``; hold -6.9 ps (SS, 4
            endpoints), -4.3 ps (TT), -6.1 ps (FF, 90 endpoints) in both
            modes, on scan links from a QN to the next flop's SI
clocks      13 of 16: ``u_regs/prof_addr[7]`` 51.6 ps from the port
            registers' mean at SS against 47.15 ps; clock slew 137.8 ps at
            TT on its clock pin against 60 ps (4 pins over)
electrical  7 of 13: 84 pins over the 320 ps slew limit at SS, 2 at TT and
            FF, the worst ``wire18367/A`` at 647 ps
=========== ==================================================================

The run wrote its 21 figures to runs/signoff.csv (setup -0.105 ns, hold
-0.0069 ns, 124,200 timed endpoints, 2,434,300 um of wire, 347.67 mW).
The project's own checks on the same layouts are in the README's table:
flat timing and clocks over both levels fail on the misses in their
pending rows, idle power (runs/idle_power.rst), floorplan and SLVT share
pass, and the scan shift passed on the same top netlist file on commit
07545b7.

