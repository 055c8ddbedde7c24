# Kielce-FDP propagator slice

Kielce-FDP advances a two-dimensional viscoelastic wavefield by one time step
while a strip of up to 1,024 grid points streams through it. It uses fused
velocity and stress half-steps, fourth order in space on a staggered grid,
with one attenuation mechanism, CPML absorbing boundaries and a traction-free
surface. It is built for ASAP7 at 1.06 GHz (943 ps) as eight `kfdp_tile`
update tiles under a `kfdp_top` with two feeders, a coefficient unit, a stall
controller, a register port and 30 SRAM macros.

![kfdp_tile after placement, cells coloured by unit](runs/kfdp_tile_placed.png)

The picture is the placed `kfdp_tile` (68.3 x 172.8 um), with the multiplier
pool and the update sums in their own colours and the pins along the south
edge, which faces the spine at the top level. The routed tile, with its
fillers, is in runs/kfdp_tile_routed.png.

## Targets and results

The tile is signed off. The top is routed to GDS (ninth clock tree, built
by the flow of commit 89c05f5) but misses setup, hold, skew, insertion, IR
drop and its cell limit, so it is not. `make signoff` has run as one
command on commit 711c845: the tile's run ended in SIGNOFF PASS and the
top's in SIGNOFF OPEN, every miss under a pending row (runs/signoff.rst). The RTL was frozen at commit
3781b90 (runs/freeze.rst). Three changes followed, each from a report:
commit d9896e0 loads the stream rings through register enables in place
of clock gates (DR-23), commit c039842 registers the stream ports (DR-24),
both from the top's clock-tree stage, and commit f3c54ad judges the tile's
packet-spacing assertion only outside shift (DR-25), from the top's
gate-level runs; that last change is inside the simulation-only block and
left both synthesized netlists unchanged. The top's figures come from the
RTL of DR-24, except those that name commit 0ebe7ae, which built the RTL of
DR-23, and those of the branch `out-head`. Placement and clock-tree figures
are at the slow corner with placement parasitics and rest on the
typical-only SRAM views, so they are estimates. Each figure names the run
behind it, and runs/table.rst lists the runs of earlier sessions.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Interior throughput | 4 points a cycle | 4.00 (workload), 4.00 (layered), 4.00 (staggered) | `signoff run --only lock,design,bench,coverage`, top, commit d9896e0 |
| Bench, twelve runs | all pass | 16 of 16 items pass, 73 s | same run |
| Coverage | 90% lines and branches | 99.85% lines, 99.60% branches | same run |
| Mutants, top | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 | `signoff run --only mutants`, top, commit d9896e0, runs/mutants.rst |
| Mutants, tile | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 | `signoff run` (whole), tile, commit b962120 |
| Four-state reset check | no unknown control output after reset | passes, 1,045 `clk` and 196 `cfg_clk` cycles | `make signoff`, commits f3c54ad and 711c845 |
| Constraints, early sign-off | limits of both levels | tile: sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3 (RTL before freeze); top: 23 of 23, 19 of 19, 3 of 3 | `make early-tile`; `signoff run --early` on the top's synthesis netlist, commit ebefaab |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks pass, 30 min | `make signoff`, commit 711c845 (tile layout of b962120), runs/signoff.rst |
| Tile detailed routing | no violation | 0 router violations, 0 DRC violations, IR drop 0.19% | whole run, tile, commit b962120 |
| Tile timing at sign-off | setup and hold met at every corner | setup +6.7 ps, hold +3.2 ps (worst corners), no pin over the slew limit | `--only electrical,slack`, tile, commit b962120, after the ECO stage (runs/eco.rst) |
| Tile gate-level runs | every bench run on both netlists | 24 of 24 items, from three random starts and from all ones | `make signoff`, commit 711c845 |
| Tile clocks at sign-off | skew 100 ps, insertion 600 ps | skew 109 ps, latency 293 ps at SS | same run |
| Tile power | no limit of its own | 13.97 mW on the workload | same run |
| Top setup at placement | WNS -47 ps or better | -156.5 ps, TNS -50.6 ns, most on the output pointer's paths to the `so_data` ports; with an output stage at the east end -32.3 ps, but that stage overflowed the global route and is out of the flow; with a head register at the port (branch `out-head`, not merged) -101.0 ps on `so_ready`, `so_data` +46.3 ps | `make place-top report-top`, DR-24 trial of commit 7129ce7, commit a7cec08, and commit 9c09c8f, runs/placement.rst |
| Top clock tree | skew 100 ps, insertion 600 ps | ninth tree: top registers at a mean of 663.8 ps, tiles' registers at 669.4 ps before repair; latency 337.1 to 914.4 ps (SRAM clocks included); setup -185.2 ps on `so_data` and hold -124.4 ps after repair with 18,748 hold buffers, -188.1 and -128.0 ps after the stage's detailed placement (eighth tree, commit 819c4b2: -325.3 and -227.3 ps, with the register tree behind a long-wire buffer 316 um off the trunk) | `cts` stage of the top, commit 7b2f132, runs/clock_tree.rst |
| Top global routing (DR-7) | no overflow | 0 on the ninth tree (commit 7b2f132) after 6,218 hold buffers, setup -265.8 ps and hold -36.6 ps on its routes; 0 (commit 0ebe7ae, RTL of DR-23); 16,063 with the output stage (commit a7cec08); on the eighth tree 30,321 hold buffers and 910 in the full route after them (commit bc40329) | `groute` stage of the top, runs/routing.rst |
| Top detailed routing | no violation | 0 router violations after 8 passes (51,007 after the first), 0 antenna violations, 2.46 m of wire; streamed to GDS | `route` and `gds` stages of the top, commit 89c05f5, 4,691 s at 14 threads, runs/routing.rst |
| Top gate-level runs | every bench run on both netlists | 24 of 24 items: every run passes on both netlists from every start, test `resets` included after DR-25 (runs/gatesim.rst) | `make signoff`, commit 711c845 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 24 checks pass, among them DRC (531 windows), LVS, routing, equivalence, crossings, gatesim (24 of 24), levels, sdc (23 of 23), bench, coverage, mutants and rtl; open, each under its pending row: size, IR, slack (27 of 42), clocks (11 of 16), electrical (7 of 13) | `make signoff`, commit 711c845, 10,405 s, runs/signoff.rst, runs/signoff.csv |
| Top timing after its ECO | setup and hold met at every corner | setup -270.6 ps at SS on `so_data` (TNS -175.4 ns before the ECO, -69.1 ns after 3,847 threshold swaps), hold -45.8 ps (SS) and -43.3 ps (FF), 932 pins over the slew limit | `eco` stage of the top on its own extraction, commit 89c05f5, runs/eco.rst |
| DR-2 stall to tile gates | met | -14.4 ps at SS into `u_tile_7/tile_en` on the routed top, the other tiles +67.7 ps or more; +326.9 ps at placement before freeze | `final` stage report of the top, commit 89c05f5; runs/placement.rst |
| DR-9 SRAM reads | met | +171.2 ps at SS on the worst SRAM read path (`u_coef.u_cache/u_table`) on the routed top | `final` stage report of the top, commit 89c05f5 |
| Tile utilization | 58% at RTL freeze | 58.03% at floorplan, 63.9% placed | `make report-tile`, commit 77d60d9 |
| SLVT share | at most 28% of cells | 18.1% over both levels' final netlists (top 14.7%, tile 19.2%) | `make signoff`, commits f3c54ad and 711c845 |
| Tile cells | 24,000 planned, 72,000 allowed | 53,272 at synthesis | runs/pool_size.rst |
| Top cells | 40,000 planned, 60,000 allowed | 99,770 at synthesis (DR-23), 102,313 (DR-24) | `make place-top`, commit d9896e0; `make synth-top`, commit 7129ce7; runs/top_size.rst |
| Die aspect, channels | about 1.3:1, 12 um | 1.298, 11.95 um, also on the final databases | `make signoff`, commits f3c54ad and 711c845, runs/placement.rst |
| Scan shift on final netlists | every chain flushed | tile: 8 chains of 903 to 909 flops pass; top with the tiles: 16 chains, 84,908 flops, all pass | `make signoff`, commits f3c54ad (Verilator build of the top 829 s, 9.7 GB) and 711c845 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all of them for both levels from the final databases, SPEF and Liberty at SS, TT and FF, SDC for func and shift, 1.70 GB in 1,801 s; read back in OpenSTA the top's views give setup -373.0 ps and hold -45.8 ps at SS, and its clock to `so_valid` is 1,033.8 ps at SS and 638.1 ps at FF; the run of commit 711c845 wrote no LEF or Liberty of the top | `make views` with `HANDOFF` outside build/, on the databases that `make signoff` judged at commit 711c845 |
| Flat timing over both levels | setup and hold met | func at SS: setup -362.7 ps, hold -45.8 ps, into the tiles -35.1 ps (setup), out of the tiles -24.5 ps (hold); func at FF: setup -162.3 ps, hold -43.3 ps; shift at SS: setup -1,533.0 ps (`rst_n` to `si_ready`), hold -45.8 ps | `make signoff`, commit 711c845 |
| Skew and insertion over both levels | 100 ps, 600 ps | clk in func at SS: insertion 851.9 ps, spread 270.2 ps, path skew 383.6 ps; at FF 523.0, 169.3 and 235.6 ps; cfg_clk meets both | `make signoff`, commit 711c845 |
| Static IR drop | 2.0% top, 1.0% tile | top 7.52% on VDD at the broadcast table's SRAM, 5.42% on VSS; tile 0.19% at the workload's power | `make signoff`, commit 711c845 |
| Idle power | at most 15% of full load | 3.95% of workload standard-cell power at TT (5.54% with the SRAM macros) on both levels' final netlists, without parasitics | `make signoff`, commit 711c845 |

## What is closed and what is open

Closed: the specification, the reference model and its tests, the RTL and
testbench with its twelve runs, coverage and mutants of both levels, RTL
freeze, the four-state reset check, the constraints of both modes, both
levels placed at full size, and the tile routed to GDS with its ECO stage,
its LEF and Liberty views written one corner a session. `make signoff` has
run as one command on both levels, last on commit 711c845
(runs/signoff.rst). The
tile is signed off: its run there ended in SIGNOFF PASS with 26 checks
passed, gate-level runs from all ones included. The top is routed to GDS
with no router or antenna violation, through a scripted ECO stage of its
own (threshold swaps on the routed database), and both levels' final
databases hold to the floorplan targets. In the top's run on commit 711c845
24 checks pass, DRC, LVS, routing, gatesim, levels and sdc among them, and
each of its five open checks has its row in signoff/pending. The scan
chains of both levels flush on the final netlists, the idle power and SLVT
share meet their targets, and the hand-off views are written. The flow's
stages through GDS, the hand-off views and `make signoff` are scripts. CI
(`bash .ci/run`) passed on commit 711c845 in 2,149 s.

Open, each with its reason and figure in signoff/pending:

- The top misses timing on its routed database (`make signoff`, commit
  711c845): setup -271.2 ps at SS on the output pointer's paths to
  `so_data`, every cell on them already SLVT, launched at 774.8 ps behind
  the output unit's clock gate, whose branch carries eleven of the tree
  builder's delay buffers; setup -370.7 ps from `scan_in[1]` into the
  chains' first SI pins; hold -45.8 ps (SS) and -43.3 ps (FF, 3,239
  endpoints), mostly scan links and paths between gated branches that no
  threshold swap can slow; 934 pins over the slew limit, the worst the
  scan-enable pins of two clones of the register file's clock gate, 225 and
  424 um from the scan-enable buffer they share (runs/eco.rst,
  runs/routing.rst). A head register at the port (branch `out-head`) met
  `so_data` at placement but moved the miss to `so_ready`, so it is not
  merged (runs/placement.rst).
- Hold buffers on the routed top, tried outside the build: 6,698 RVT BUFx2
  in four rounds took hold to +3.2 ps (SS) and +0.7 ps (FF) on their pin
  loads. Their incremental route stopped once for memory and twice on the
  router's error DRT-1231 (no access point) at an SE pin whose net it was
  not rerouting, though `pin_access` alone finds that pin. A full route of
  the buffered database ended its second pass with 8,172 violations, near
  the route stage's 7,863, and was stopped there to land. Neither
  convergence nor the extracted hold has been seen (runs/eco.rst). The
  stage with the buffers and a full reroute is on branch `hold-eco`, not
  run in the build and not in the flow.
- In the shift mode `rst_n` to `si_ready` misses setup by 1,533 ps: the
  limits allow a reset bound of 943 ps in every mode, which is less than
  the shift ports' 2 ns output budget. A bound of 8 ns made the path pass
  but failed the sdc check, and was taken back (commit 60c17b3); with the
  943 ps bound sdc passes and the path reads -1,533 ps (`make signoff`,
  commit 711c845). The shift
  mode's hold miss of 449.2 ps at the register port's synchroniser is gone
  since the crossings there keep func's bound without hold (commit
  f3c54ad).
- The clock tree over both levels misses its targets: insertion 851.9 ps
  at SS against 600 ps, and 270.2 ps of spread and 383.6 ps of path skew
  against 100 ps (`make clock-tree`). The builder's balancing holds on the
  mean (665 ps on both the register tree and the gated branches), and the
  misses come from the spread within and between the branches
  (runs/clock_tree.rst). Leaf chains at an 80 ps slack, tried outside the
  build, improved setup by 31 ps and hold by 22 ps at the clock-tree stage
  for 3,962 buffers and 28.5 ps more insertion. The stream ports'
  registers spread 95.9 ps at SS against 47.15 ps.
- The stall register for `u_tile_7` misses DR-2 by 14.4 ps at SS on the
  routed top.
- Static IR drop on the top reads 7.52% on VDD at the broadcast table's
  SRAM, 32 um east of the last VDD bump column, and 5.42% on VSS, against
  2.0%.
- Flat timing over both levels' final netlists misses setup by 362.7 ps
  and hold by 45.8 ps in the functional mode at SS, with paths into and
  out of the tiles missing by 35.1 and 24.5 ps (`make flat-timing`).
- The top is 102,313 cells at synthesis (DR-24), 94,994 as sign-off counts
  them, against the allowed 60,000 (runs/top_size.rst).
- Only `POOL_SIZE` 8 is built. Pool sizes 6 and 7 miss the throughput target
  and 9 to 12 add multipliers for no throughput, so the bench runs at 8 only.

## Layout

| Path | Content |
|---|---|
| doc/ | specification, interface, unit interfaces, design review |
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
| `make idle-power` | idle against workload standard-cell power at TT on the final netlists, gate-level |
| `make check-floorplan` | holds the placed levels to the floorplan targets |
| `make congestion-top` | a quick global route of the top's clock-tree database, overflow by 40 um square |
| `python3 model/gen_cases.py` | regenerates tests/cases |

The test command is `bash .ci/run`.
