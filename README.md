# Kielce-FDP propagator slice

Kielce-FDP advances a two-dimensional viscoelastic wavefield by one time step
while a strip of up to 1,024 grid points streams through it. It uses fused
velocity and stress half-steps, fourth order in space on a staggered grid,
with one attenuation mechanism, CPML absorbing boundaries and a traction-free
surface. It is built for ASAP7 at 1.06 GHz (943 ps) as eight `kfdp_tile`
update tiles under a `kfdp_top` with two feeders, a coefficient unit, a stall
controller, a register port and 30 SRAM macros.

![kfdp_top routed, cells coloured by unit](runs/kfdp_top_routed.png)

The picture is the routed `kfdp_top` (580.2 x 447.1 um) of the RTL of
commit 82ef91c, from the `route` stage of the flow of commit e26f9ea before
its ECO (runs/eco.rst), with the cells of each unit in
their own colour, the eight tiles in two rows on either side of the spine and
the SRAM macros at both ends. The placed and routed tile are in
runs/kfdp_tile_placed.png and runs/kfdp_tile_routed.png.

## Targets and results

The tile is signed off on the present RTL and flow, the top is not. The
tile of the flow of commit 16b4e6f ended in SIGNOFF PASS in
`signoff run signoff/kfdp_tile.toml --record` on commit cc00811, and again,
built from synthesis on a new machine with the same figures, on commit
e26f9ea (runs/signoff.rst). The top was last judged by `make signoff` on commit
711c845, where it ended in SIGNOFF OPEN with every miss under a row of
signoff/pending. That top is the layout built by the flow of commit 89c05f5
with its ninth clock tree, and the top's figures in the table come from it
unless another run is named.

Since that run the top's RTL has changed twice for failing tests
(commit 82ef91c, DR-27 and DR-28 in doc/design_review.rst): one-row strips
with a shell sent an extra auxiliary beat, and a core reset loaded staged
table words from the last access. The tile's RTL is unchanged. Its flow now
balances its leaves (runs/clock_tree.rst), repairs slew with a margin at
global route (commit 16b4e6f) and retries an ECO route that stops on
DRT-1231 (commit 14a409c), and the tile was laid out again from synthesis.
The top of commit 82ef91c, built with the flow of commit e26f9ea, is
routed in detail with no router or antenna violation (2,609 s at 14
threads). Its ECO stage balanced the trunk's taps on the routed wires to
within 12.5 ps at SS, swapped thresholds, repaired slew and put in 1,809
hold buffers, which left setup -100.2 ps at SS and hold +4.2 ps (SS) and
+1.4 ps (FF) on its extraction. The route of those new cells stopped on
DRT-1231 four times and its full-route fallback was stopped to end the
session, so this top has no final database, GDS or sign-off run
(runs/eco.rst). Since the 711c845 run the top's flow carries,
each change from a report of it: sixteen copies of the state-out port's
select (DR-26), a designed clock distribution (an H-tree to eight taps over
the spine, every clock gate at its tap), scan chains stitched by port and
clock gate, a bump array and power grid symmetric to the die, the stall
copies at the tiles' `tile_en` pins (DR-2), scan-enable repair after the
gates move, the stream ports' 424 ps in the shift mode as in func, and the
output stage held at its pins through placement (commit 378dbb1). Placement and clock-tree figures are at the slow corner with placement
parasitics and rest on the typical-only SRAM views, so they are estimates.
runs/table.rst lists the runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Interior throughput | 4 points a cycle | 4.00 (workload), 4.00 (layered), 4.00 (staggered) on RTL; 4.00 on the workload over both levels' final netlists | `signoff run --only lock,design,bench,coverage`, top, commit d9896e0; `make idle-power` on the layout of the 711c845 run |
| Bench, twelve runs | all pass | 16 of 16 items pass, 34 s, one-row strips with a shell (`edges`) and staged words across a core reset (`registers`) included; back-pressure on `so_ready` in every phase of the output stage in the `stalls` runs (15 phase counters, none zero) | `signoff run --only lock,design,bench,coverage,mutants -j 6`, top, commit 82ef91c |
| Coverage | 90% lines and branches | 99.85% lines, 99.62% branches | same run |
| Mutants, top | 85% of 30, 70% of 20 control | 30 of 30, 18 of 20 in 542 s; survivors `bank_load` stuck at 1 (proved equivalent by an SBY miter under the stall controller's `bank_row` rule, held by a bound checker in every bench run) and the input stage's clock-gate enable stuck at 1 (proved equivalent with `scan_en` low by an SBY miter, the assumption held by a bound checker in every bench run); both proofs ran on the RTL before commit 82ef91c and not again | same run; proofs by hand, runs/mutants.rst |
| Four-state reset check | no unknown control output after reset | passes, 1,045 `clk` and 196 `cfg_clk` cycles | `make xcheck`, commit e26f9ea (RTL of 82ef91c); `make signoff`, commit 711c845 |
| Constraints, early sign-off | limits of both levels | tile: sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3 (RTL before freeze); top: 23 of 23, 19 of 19, 3 of 3 | `make early-tile`; `signoff run --early` on the top's synthesis netlist, commit ebefaab |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass, 14 min 28 s at 8 cores, its 20 recorded figures unchanged | `signoff run signoff/kfdp_tile.toml -j 8 --record` on the tile built again from synthesis, commit e26f9ea (tile flow of 16b4e6f); first on commit cc00811; runs/signoff.rst |
| Tile detailed routing | no violation | 0 router violations, 0 DRC violations, IR drop 0.19% | same run |
| Tile timing at sign-off | setup and hold met at every corner | setup +5.3 ps (SS), hold +5.2 ps (FF), no pin over the slew limit | same run; 13 threshold swaps in the ECO stage (runs/eco.rst) |
| Tile gate-level runs | every bench run on both netlists | 24 of 24 items, from three random starts and from all ones | same run |
| Tile clocks at sign-off | skew 100 ps, insertion 600 ps | port registers within 19.9 ps of their mean at SS, clock slew 53.9 ps at TT; mean arrival 282 ps at SS and 166 ps at FF | same run; `final` stage of the tile |
| Tile power | no limit of its own | 14.36 mW on the workload | same run |
| Mutants, tile | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 | same run |
| Top setup at placement | WNS -47 ps or better | -0.3 ps, TNS -0.5 ps on the RTL of commit 82ef91c; +1.8 ps, TNS 0 on the RTL before it, both with the output stage held at its pins; -87.2 ps and TNS -1.79 ns without it (flow of commit 87bf786) | `make place-top report-top`, flow of commit 378dbb1 (placement stages unchanged since), runs/placement.rst and runs/clock_tree.rst |
| Top clock tree | skew 100 ps, insertion 600 ps | on the RTL of commit 82ef91c against the signed-off tile: setup -57.4 ps and hold -8.1 ps after the stage with 6,485 hold buffers, and `make clock-tree-cts` reads 744.3 ps insertion, 110.6 ps spread and 264.6 ps path skew at SS (top registers 637.9 to 744.3 ps, tile registers 683.6 to 721.9 ps); earlier trees in runs/clock_tree.rst | `cts` stage of the top and `make clock-tree-cts`, RTL of 82ef91c and top flow of 378dbb1, runs/clock_tree.rst |
| Top global routing (DR-7) | no overflow | RTL of 82ef91c: 0, setup -108.8 ps and hold -30.0 ps on its routes (`groute` stage, flow of commit e26f9ea, 1,510 s at 8 threads, runs/clock_tree.rst); 0 on the designed tree of the 378dbb1 build, whose setup repair on the routes started at -223.4 ps on `so_data` and was stopped at -209.1 ps; 0 on the ninth tree (commit 7b2f132) after 6,218 hold buffers, setup -265.8 ps and hold -36.6 ps on its routes; 0 (commit 0ebe7ae, RTL of DR-23); 16,063 with the output stage (commit a7cec08); on the eighth tree 30,321 hold buffers and 910 in the full route after them (commit bc40329) | `groute` stage of the top, runs/routing.rst |
| Top detailed routing | no violation | RTL of 82ef91c: 0 router violations after 9 passes (48,969 after the first), 0 antenna violations, 2.44 m of wire, not streamed (the ECO after it did not finish); `route` stage, flow of commit e26f9ea, 2,609 s at 14 threads, runs/eco.rst. Layout of 711c845's sign-off: 0 router violations after 8 passes (51,007 after the first), 0 antenna violations, 2.46 m of wire; streamed to GDS | `route` and `gds` stages of the top, commit 89c05f5, 4,691 s at 14 threads, runs/routing.rst |
| Top gate-level runs | every bench run on both netlists | 24 of 24 items: every run passes on both netlists from every start, test `resets` included after DR-25 (runs/gatesim.rst) | `make signoff`, commit 711c845 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 24 checks pass, among them DRC (531 windows), LVS, routing, equivalence, crossings, gatesim (24 of 24), levels, sdc (23 of 23), bench, coverage, mutants and rtl; open, each under its pending row: size, IR, slack (27 of 42), clocks (11 of 16), electrical (7 of 13) | `make signoff`, commit 711c845, 10,405 s, runs/signoff.rst, runs/signoff.csv |
| Top timing after its ECO | setup and hold met at every corner | RTL of 82ef91c, before the route of its new cells: setup -100.2 ps at SS on the register file's decoded enable to its clock gate at another tap (TNS -1,070 ps after 1,129 threshold swaps), hold +4.2 ps (SS) and +1.4 ps (FF) after 1,809 hold buffers, 98 pins over the slew limit after slew repair, taps within 12.5 ps at SS after 9 balancing buffers; `eco` stage of the flow of commit e26f9ea, stopped in its route, runs/eco.rst. Layout of 711c845's sign-off: setup -270.6 ps at SS on `so_data` (TNS -175.4 ns before the ECO, -69.1 ns after 3,847 threshold swaps), hold -45.8 ps (SS) and -43.3 ps (FF), 932 pins over the slew limit | `eco` stage of the top on its own extraction, commit 89c05f5, runs/eco.rst |
| DR-2 stall to tile gates | met | -14.4 ps at SS into `u_tile_7/tile_en` on the routed top, its stall copy 177 um from the pin; each copy now stands at its pin (not yet routed) | `final` stage report of the top, commit 89c05f5; runs/placement.rst |
| DR-9 SRAM reads | met | +171.2 ps at SS on the worst SRAM read path (`u_coef.u_cache/u_table`) on the routed top | `final` stage report of the top, commit 89c05f5 |
| Tile utilization | 58% at RTL freeze | 58.03% at floorplan, 63.9% placed | `make report-tile`, commit 77d60d9 |
| SLVT share | at most 28% of cells | 18.1% over both levels' final netlists (top 14.7%, tile 19.2%) | `make signoff`, commits f3c54ad and 711c845 |
| Tile cells | 54,000 planned | 53,272 at synthesis | `make synth-tile`; runs/pool_size.rst |
| Top cells | 100,000 planned | 101,850 at synthesis with the select copies (DR-26); signoff's size check counts 101,810 and passes under the planned 100,000 | `make synth-top` and `signoff run --only size`, RTL of commit 97716a8; runs/top_size.rst |
| Die aspect, channels | about 1.3:1, 12 um | 1.298, 11.95 um, also on the final databases | `make signoff`, commits f3c54ad and 711c845, runs/placement.rst |
| Scan shift on final netlists | every chain flushed | tile: 8 chains of 903 to 909 flops pass; top with the tiles: 16 chains, 84,908 flops, all pass | `make signoff`, commits f3c54ad (Verilator build of the top 829 s, 9.7 GB) and 711c845 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all of them for both levels from the final databases, SPEF and Liberty at SS, TT and FF, SDC for func and shift, 1.70 GB in 1,801 s; read back in OpenSTA the top's views give setup -373.0 ps and hold -45.8 ps at SS, and its clock to `so_valid` is 1,033.8 ps at SS and 638.1 ps at FF; the run of commit 711c845 wrote no LEF or Liberty of the top | `make views` with `HANDOFF` outside build/, on the databases that `make signoff` judged at commit 711c845 |
| Flat timing over both levels | setup and hold met | func at SS: setup -362.7 ps, hold -45.8 ps, into the tiles -35.1 ps (setup), out of the tiles -24.5 ps (hold); func at FF: setup -162.3 ps, hold -43.3 ps; shift at SS: setup -1,533.0 ps (`rst_n` to `si_ready`), hold -45.8 ps | `make signoff`, commit 711c845 |
| Skew and insertion over both levels | 100 ps, 600 ps | clk in func at SS: insertion 851.9 ps, spread 270.2 ps, path skew 383.6 ps; at FF 523.0, 169.3 and 235.6 ps; cfg_clk meets both | `make signoff`, commit 711c845 |
| Static IR drop | 2.5% top, 0.5% tile | top 7.52% on VDD at the broadcast table's SRAM, 5.42% on VSS, against 2.0% then; the new grid carried onto that layout reads 0.58% and 0.54% in `analyze_power_grid`; tile 0.19% at the workload's power | `make signoff`, commit 711c845; estimate of runs/ir_drop.rst, grid of commit 7d6d807 |
| Idle power | at most 15% of full load | 3.62% of workload standard-cell power at TT (5.03% with the SRAM macros) on both levels' final netlists with each level's extraction; 3.95% without parasitics | `make idle-power` on the layout of the 711c845 run, runs/idle_power.rst; `make signoff`, commit 711c845 |

## What is closed and what is open

Closed: the specification and interface, the reference model and its
tests, the RTL and testbench with its twelve runs, coverage and mutants of
both levels, RTL freeze at commit 3781b90 with the six changes after it,
each from a report or a failing test and in doc/design_review.rst (DR-23 to
DR-28), the four-state reset check, the constraints of both modes and both
levels placed at full size. The tile is signed off on the layout of the
flow of commit 16b4e6f (SIGNOFF PASS on commit cc00811, 27 checks), and
the top was routed to GDS with no router or antenna violation on the layout
of commit 89c05f5, where 24 of its checks passed in the same run, DRC, LVS,
routing, gatesim, levels and sdc among them. That top layout is older than
the present flow and RTL. The hand-off views of both
levels are written by `make views`. CI (`bash .ci/run`, with an empty
HOME and `CI_JOBS=6`) passed on commit 50600aa in 771 s.

Open, each with its figure in signoff/pending, all from the run on commit
711c845 unless named:

- Layout of the top on the present RTL and flow: the top of commit 82ef91c
  was built again from synthesis on a new machine with the flow of commit
  e26f9ea (placement against the placed tile's views, `make place-top
  TILE_ABSTRACT=placed`, then `make route-top`): setup -8.1 ps at
  placement, -40.2 ps and hold -9.2 ps after its clock tree, no overflow
  and setup -108.8 ps and hold -30.0 ps on global routes, no router
  violation after detailed routing. Its ECO ended at setup -100.2 ps and
  hold +1.4 ps before routing its new cells, whose incremental route
  stopped on DRT-1231 four times, each at a different register's scan pin;
  the full-route fallback was stopped in its second pass, so there is no
  final database or GDS of this RTL (runs/eco.rst). Re-running pin access
  before a retry is not yet tried. The worst setup path, the register
  file's decoded enable to a clock gate at the far tap (155.7 ps of wire,
  81.5 ps of gate setup), needs a change of the gate's place or of the
  enable's register, not a swap. A trial of the same tree on
  global routes read -118.5 ps of setup and -52.1 ps of hold at FF, the hold misses between the trunk's
  west and east halves, which differ by 40 ps on global routes and not on
  placement parasitics (runs/clock_tree.rst).
- Setup on the top: -271.2 ps at SS on the output pointer's paths to
  `so_data`. With the output stage held at its pins through placement
  (flow of commit 378dbb1) the top met setup at placement (+1.8 ps, TNS 0,
  runs/placement.rst) and reached -49.1 ps after its clock tree, on the RTL
  before commit 82ef91c. Setup from `scan_in[1]`, -370.7 ps then, is gone
  at the resize stage with the stitch by port (+305.0 ps,
  runs/scan_stitch.rst).
- Hold on the top: -45.8 ps (SS) and -43.3 ps (FF). With the designed
  tree the clock-tree stage of this build ends at +0.1 ps with 6,954 hold
  buffers, where the ninth tree ended at -128.0 ps with 18,748
  (runs/clock_tree.rst). A scripted hold ECO on the routed database with an
  incremental route and its DRT-1231 recovery is in the flow (commit
  e5d552a), but on the old routed top its 6,699 buffers did not route: the
  incremental route stopped twice on DRT-1231 and was stopped after 2 h
  29 min (runs/eco.rst).
- Clocks over both levels: insertion 851.9 ps at SS against 600 ps, spread
  270.2 ps and path skew 383.6 ps against 100 ps. On the clock-tree stage of
  the 378dbb1 build, with placement parasitics and the old routed tile,
  `make clock-tree-cts` read 769.1 ps of insertion, 140.9 ps of spread and
  260.7 ps of path skew (runs/clock_tree.rst). Our script's path skew counts
  clock-gate enable checks, whose gates sit at their taps about 290 ps ahead
  of their registers, and both ways tried to leave them out crashed OpenSTA.
- Electrical: 934 pins over the slew limit, the worst the scan-enable pins
  of two clones of the register file's clock gate. The stages now repair the
  scan-enable trees with their case analysis lifted, after the gates move
  (not yet routed).
- Static IR drop: 7.52% on VDD and 5.42% on VSS. The new grid estimates
  0.58% and 0.54% (runs/ir_drop.rst), not yet routed or signed off.
- Flat timing: setup -362.7 ps and hold -45.8 ps at SS, with the paths into
  and out of the tiles at -35.1 and -24.5 ps; the tile's boundary budgets
  are derived in doc/spec.rst, and both boundary misses trace to the stall
  copy's placement and to skew.
- The stall register for `u_tile_7` missed DR-2 by 14.4 ps; each copy now
  stands at its tile's pin, not yet routed.
- Only `POOL_SIZE` 8 is built, the smallest pool at which the tiles keep up
  with one beat a cycle on the streams (runs/pool_size.rst).
- Release 1.0 has not been made: it starts from one `make signoff` from a
  clean checkout, which has not run on this commit.
- The ECO stages' DRT-1231 retry with its full-route fallback has not yet
  mended a route: on the tile of commit 14a409c both ended at the same 27
  shorts (runs/eco.rst), and the tile now needs no routed ECO change. On
  the top of commit 82ef91c the retry stopped four times on DRT-1231 at
  four scan pins, since removing a net's wire leaves its pin's access as it
  was, and the fallback did not finish in the session.

## Layout

| Path | Content |
|---|---|
| doc/ | specification, interface, unit interfaces, design review, integration notes |
| rtl/ | SystemVerilog of both levels |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model and case generator |
| tests/ | model tests and generated bench cases |
| flow/ | constraints by mode, synthesis settings and Tcl stages |
| scripts/ | floorplan check, layout picture and the project's own checks |
| signoff/ | sign-off configurations, locked limits, open items |
| runs/ | run records and report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off
tool, and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its
built-in slang front end, OpenROAD, OpenSTA, Verilator, KLayout and Python 3
with pytest.

## Use

| Command | Does |
|---|---|
| `bash .ci/run` | installs pytest and runs `make ci` |
| `make ci` | model tests, bench with coverage and mutants, tile placed and checked, early sign-off of both levels, as parallel jobs (`CI_JOBS`, by default the host's core count) |
| `make test` | model tests |
| `make bench` | signoff's lock, design, bench, coverage and mutants checks of the top (`make bench-top`), lock and design of the tile (`make bench-tile`) |
| `make place-tile`, `make place-top` | the flow of a level through detailed placement |
| `make route-tile`, `make route-top` | clock tree, routing, final database and GDS of a level |
| `make views` | GDS, LEF, netlist, SPEF and Liberty at SS, TT and FF, and the func and shift SDC of both levels from their final databases, in build/handoff (or `HANDOFF`), the tile's views also in the top's folder |
| `make signoff` | every level to GDS, `signoff run` on both and the project's own scripts |
| `make xcheck`, `make scan-tile`, `make scan-top` | four-state reset check, scan shift simulations |
| `make flat-timing`, `make clock-tree`, `make slvt` | flat timing, skew and insertion, SLVT share over both levels |
| `make clock-tree-cts` | skew and insertion over both levels on the top's clock-tree stage, with its placement parasitics, before routing |
| `make check-power-sources` | holds signoff/kfdp_top.power.toml to the pdn stage's bump pins |
| `make idle-power` | idle against workload standard-cell power at TT on the final netlists, gate-level |
| `make check-floorplan` | holds the placed levels to the floorplan targets |
| `make congestion-top` | a quick global route of the top's clock-tree database, overflow by 40 um square |
| `python3 model/gen_cases.py` | regenerates tests/cases |

The test command is `bash .ci/run`.
