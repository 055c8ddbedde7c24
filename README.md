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
edge, which faces the spine at the top level.

## Targets and results

Nothing is signed off. The RTL of both levels is that of commit 4059ade (the
tile's clock gates of commit ef8e050). Placement and clock-tree figures are
at the slow corner with placement parasitics and rest on the typical-only
SRAM views, so they are estimates. Each figure names the run behind it, and
runs/table.rst lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Interior throughput | 4 points a cycle | 4.00 (workload), 4.00 (layered) | `signoff run --only bench`, top, commit 4059ade |
| Bench, twelve runs | all pass | 12 of 12 pass | same run |
| Coverage | 90% lines and branches | passed | `signoff run --only coverage`, top, commit 4059ade |
| Mutants | 85% of 30, 70% of 20 control | passed | `signoff run --only mutants`, top, commit 4059ade |
| Four-state reset check | no unknown control output after reset | passes, 1,045 `clk` cycles | `make xcheck`, commit a311fc0 |
| Constraints, early sign-off | limits of both levels | tile: sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3; top: 23 of 23, 19 of 19, 3 of 3 | `make early-tile early-top`, earlier RTL |
| Tile setup at placement | WNS -47 ps or better | 0 ps (met, worst slack +7.2 ps), commit 77d60d9 | `make report-tile`, runs/table.rst |
| Tile clock tree | skew 100 ps, insertion 600 ps | leaf means 295 to 393 ps after balancing; 270 ps between single pins (tile alone, placement estimate) | runs/routing.rst |
| Tile utilization | 58% at RTL freeze | 58.03% at floorplan, 63.9% placed | `make report-tile`, commit 77d60d9 |
| SLVT share | at most 28% of cells | tile 20.5% placed; 21.3% over both levels on the placed netlists of an older top | `make report-tile`, `make slvt`, estimates |
| Tile cells | 24,000 planned, 72,000 allowed | 53,272 at synthesis | runs/pool_size.rst |
| Top cells | 20,000 planned, 60,000 allowed | 92,980 at synthesis | runs/top_size.rst |
| Top setup at placement | WNS -47 ps or better | -352 ps, 943 endpoints | runs/placement.rst |
| DR-2 stall to tile gates | met | +326.9 ps at the tiles' `tile_en` pins | runs/placement.rst |
| DR-9 SRAM reads | met | -154.9 ps at the top's placement | runs/placement.rst |
| Tile global routing | no overflow | 0, setup -1.1 ps, hold +8.8 ps, commit 80eef53 | runs/routing.rst |
| Die aspect, channels | about 1.3:1, 12 um | 1.298, 11.95 um | `make check-floorplan`, runs/placement.rst |
| Skew and insertion over both levels | 100 ps, 600 ps | not measured: no routed level | |
| Static IR drop | 2.0% top, 1.0% tile | not measured: no routed grid | |
| Idle power | at most 15% of full load | 1.66% of standard-cell power on placed netlists of an older top, without clock trees or parasitics (estimate) | `scripts/idle_power.py`, development run |
| DRC, LVS | clean | not run: not routed | |

## What is closed and what is open

Closed: the specification, the reference model and its tests, the RTL and
testbench with its twelve runs, coverage and mutants of the top, the
four-state reset check, the constraints of both modes, both levels placed at
full size on the designed floorplan, the tile's clock tree, the scan chains
of both levels reachable from the top's ports, and the flow's stages through
GDS, the hand-off views and `make signoff` as scripts.

Open, each with its reason and figure in signoff/pending:

- The tile's global route is clean since its placement holds cells off the
  pin edge (DR-18, runs/routing.rst), but its detailed routing had not
  finished when this README was written. Neither level has a GDS, hand-off
  view or whole `signoff run` yet, and the stages after detailed routing have
  not run.
- The top is 92,980 cells at synthesis against the locked 60,000
  (runs/top_size.rst), and misses setup at placement by 352 ps, mostly on
  the `so_*` outputs (DR-19) and the SRAM paths of DR-9. Its clock tree waits
  for the routed tile's insertion delay.
- The tile's tree needs 4,334 hold buffers at the fast corner, and its
  skew between single register pins is 270 ps by placement estimates
  (runs/routing.rst), above the 100 ps target.
- The scan shift simulation, flat timing, skew and insertion over both
  levels, the SLVT share and the idle-power ratio are written or being
  written but have not run on final netlists. Gate-level simulation, IR drop
  and the crossing entries are not run. RTL freeze is not declared, because
  DR-18 and DR-19 may call for RTL changes.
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
| `python3 model/gen_cases.py` | regenerates tests/cases |

The test command is `bash .ci/run`.
