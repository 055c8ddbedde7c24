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

Nothing is signed off. The RTL is frozen at commit 3781b90 (runs/freeze.rst),
the bench additions of commit 6e3fd98 run on it, and commit 88cbec5 guarded
its hazard checks for gate-level runs without changing either netlist. Placement and
clock-tree figures are at the slow corner with placement parasitics and rest
on the typical-only SRAM views, so they are estimates. Each figure names the
run behind it, and runs/table.rst lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Interior throughput | 4 points a cycle | 4.00 (workload), 4.00 (layered), 4.00 (staggered) | `signoff run --only bench`, top, commit 6e3fd98 |
| Bench, twelve runs | all pass | 16 of 16 items pass, 53 s | same run |
| Coverage | 90% lines and branches | 99.84% lines, 99.79% branches | `signoff run --only coverage,mutants`, top, bench of commit 6e3fd98 |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 18 of 20 | same run, runs/mutants.rst |
| Four-state reset check | no unknown control output after reset | passes, 1,045 `clk` cycles | `make xcheck`, commit a311fc0 |
| Constraints, early sign-off | limits of both levels | tile: sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3; top: 23 of 23, 19 of 19, 3 of 3 | `make early-tile early-top`, RTL before freeze |
| Tile setup at placement | WNS -47 ps or better | 0 ps (met, worst slack +7.2 ps) | `make report-tile`, commit 77d60d9 |
| Tile global routing | no overflow | 0, setup -1.1 ps, hold +8.8 ps | runs/routing.rst, commit 80eef53 |
| Tile detailed routing | no violation | 0 router violations, 0 DRC violations, IR drop 0.19% | `signoff run` (whole), tile, commit 46bfadf, runs/signoff.rst |
| Tile timing at sign-off | setup and hold met at every corner | setup +6.7 ps at SS, hold +1.0 ps (SS), +4.0 ps (FF); 9 pins over the slew limit, worst 328.5 ps | same run, after the ECO stage (runs/eco.rst) |
| Tile gate-level runs | every bench run on both netlists | 24 of 24 items, from three random starts and from all ones | same run |
| Tile clocks at sign-off | skew 100 ps, insertion 600 ps | skew 109 ps, latency 293 ps at SS | `signoff run` (whole), tile, commit 18688a6 |
| Tile power | no limit of its own | 13.97 mW on the workload | `signoff run` (whole), tile, commit 46bfadf |
| Top setup at placement | WNS -47 ps or better | -56.3 ps, 11 endpoints, TNS -0.44 ns | `make report-top`, commit 1865a90, runs/placement.rst |
| Top clock tree | skew 100 ps, insertion 600 ps | registers at 649 to 754 ps (1st to 99th percentile), tiles' registers at 727 ps, after repair with 19,723 hold buffers (DR-21) | `cts` stage of the top, commit 390c9e9, runs/clock_tree.rst |
| DR-2 stall to tile gates | met | +326.9 ps at the tiles' `tile_en` pins | runs/placement.rst, before freeze |
| DR-9 SRAM reads | met | table read flops beside the macro; east feeder SRAM enable and address pins -24.8 ps at placement | runs/placement.rst, commit 1865a90 |
| Tile utilization | 58% at RTL freeze | 58.03% at floorplan, 63.9% placed | `make report-tile`, commit 77d60d9 |
| SLVT share | at most 28% of cells | tile 19.2% routed, after the ECO; top 17.0% placed | ECO stage report, tile, commit 46bfadf; `make report-top` (estimate) |
| Tile cells | 24,000 planned, 72,000 allowed | 53,272 at synthesis | runs/pool_size.rst |
| Top cells | 40,000 planned, 60,000 allowed | 93,976 at synthesis | `make place-top`, commit 3781b90, runs/top_size.rst |
| Die aspect, channels | about 1.3:1, 12 um | 1.298, 11.95 um | `make check-floorplan`, runs/placement.rst |
| Skew and insertion over both levels | 100 ps, 600 ps | not measured: the top is not routed | |
| Static IR drop | 2.0% top, 1.0% tile | tile 0.19% at the workload's power; top not routed | `signoff run` (whole), tile, commit 46bfadf |
| Idle power | at most 15% of full load | 1.66% of standard-cell power on placed netlists of an older top, without clock trees or parasitics (estimate) | `scripts/idle_power.py`, development run |

## What is closed and what is open

Closed: the specification, the reference model and its tests, the RTL and
testbench with its twelve runs, coverage and mutants of the top, RTL freeze,
the four-state reset check, the constraints of both modes, both levels
placed at full size on the designed floorplan, and the tile routed to GDS
with its ECO stage, its LEF and Liberty views written one corner a session,
and a whole `signoff run` (commit 46bfadf) in which every check but
electrical passes, gate-level runs from all ones included. The scan chains
of both levels are reachable from the top's ports, and the flow's stages
through GDS, the hand-off views and `make signoff` are scripts. `bash .ci/run`
passed from a clean clone of commit fd99d3c with an empty HOME, in about 40
minutes.

Open, each with its reason and figure in signoff/pending:

- The tile's electrical check: 9 pins on one port net (net3534) are up to
  8.5 ps over the 320 ps slew limit at SS. Threshold swaps cannot close it,
  and a wider buffer needs an ECO with routing. The first such ECO did not
  converge in detailed routing (runs/eco.rst).
- The top is not routed. Its clock tree (DR-21, runs/clock_tree.rst) now
  keeps its registers within about 105 ps of each other, the tiles'
  registers among them, but their insertion is about 700 ps, the gating
  checks of the widest clock gates miss setup by up to 180 ps, a scan input
  misses its functional-mode budget by 333 ps, and hold repair adds about
  20,000 buffers, half of them on scan links. Its first global route (runs/routing.rst) left 7,664
  overflow, nearly all in the two ends, where the middle row of SRAMs stands
  in the spine's band (DR-7). The top's GDS, hand-off views, whole sign-off
  run and `make signoff` are open, and its crossing entries are not written.
- The top is 93,976 cells at synthesis against the allowed 60,000
  (runs/top_size.rst).
- Flat timing, skew and insertion over both levels, the SLVT share and the
  idle-power ratio need the routed top and have not run on final netlists.
- One tile mutant survives without a test (runs/mutants.rst).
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
| `make ci` | model tests, bench with coverage and mutants, tile placed and checked, early sign-off of both levels |
| `make test` | model tests |
| `make bench` | signoff's lock, design, bench, coverage and mutants checks |
| `make place-tile`, `make place-top` | the flow of a level through detailed placement |
| `make route-tile`, `make route-top` | clock tree, routing, final database and GDS of a level |
| `make views` | GDS, netlist, SPEF and SDC of both levels, the tile's LEF and Liberty, in build/handoff |
| `make signoff` | every level to GDS, `signoff run` on both and the project's own scripts |
| `make xcheck`, `make scan-tile`, `make scan-top` | four-state reset check, scan shift simulations |
| `make flat-timing`, `make clock-tree`, `make slvt` | flat timing, skew and insertion, SLVT share over both levels |
| `make idle-power` | idle against workload standard-cell power at TT on the final netlists, gate-level |
| `make check-floorplan` | holds the placed levels to the floorplan targets |
| `make congestion-top` | a quick global route of the top's clock-tree database, overflow by 40 um square |
| `python3 model/gen_cases.py` | regenerates tests/cases |

The test command is `bash .ci/run`.
