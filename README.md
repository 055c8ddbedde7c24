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

Figures come from the runs named in the last column, on the RTL of commit 9ccdd47 and the flow of commit cbf910e.
The top's RTL was then reduced in size (runs/top_size.rst). Its cell count is on the RTL of commit 9fd6f32,
where the twelve bench runs pass under Verilator at 4.00 points a cycle; the placement, coverage and mutant
figures of the top were not repeated on it.
Nothing is signed off. Placement figures are at the slow corner with ideal
clocks and rest on the typical-only SRAM views, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Interior throughput | 4 points a cycle | 4.00 (workload), 4.00 (layered) | bench, runs/mutants.rst |
| Bench, twelve runs | all pass | 12 of 12 pass | `signoff run --only bench`, top |
| Coverage | 90% lines and branches | passed | `signoff run --only coverage`, top and tile |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 16 of 20 | runs/mutants.rst |
| Constraints, early sign-off | limits of both levels | tile: sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3; top: 23 of 23, 19 of 19, 3 of 3 | `make early-tile early-top` |
| Tile setup at placement | WNS -47 ps or better | 0 ps (met, worst slack +1.6 ps) | runs/placement.rst |
| Tile utilization | 58% at RTL freeze | 58.1% at floorplan, 64.1% after scan and repair | runs/placement.rst |
| SLVT share | at most 28% of cells | 20.9% (tile, placed) | runs/placement.rst |
| Tile cells | 24,000 planned, 72,000 allowed | 53,286 at synthesis | runs/pool_size.rst |
| Top cells | 20,000 planned, 60,000 allowed | 92,980 at synthesis (144,704 before) | runs/top_size.rst |
| Top setup at placement | WNS -47 ps or better | -1,396 ps after global placement, before repair (scan ports) | runs/placement.rst |
| Die aspect | about 1.3:1 | 1.30 (580.2 x 447.1 um) | runs/placement.rst |
| Core clock, hold, skew, insertion | 943 ps, 100 ps, 600 ps | not measured: no clock tree | |
| Static IR drop | 2.0% top, 1.0% tile | not measured: no routed grid | |
| Idle power | at most 15% of full load | not measured | |
| DRC, LVS | clean | not run: not routed | |

## What is closed and what is open

Closed: the specification, the reference model and its tests, the RTL of
both levels, the testbench with its twelve runs, coverage and mutants of the
top and of the tile in its place, the constraints of both modes, the tile's
flow from synthesis to detailed placement, and the top's floorplan, macros,
pins and power grid (runs/kfdp_top_floorplan.png).

Open, each with its reason in signoff/pending:

- The top is 92,980 cells at synthesis against the locked 60,000
  (runs/top_size.rst). The packet registers and their staging, the column
  records and the first and last windows of the lanes, the two stream rings
  and the material cache's read ports are the largest parts. The timing of
  the reduced RTL is not yet checked.
- Placement of the top: global placement is done, repair is not. Setup is
  -1,396 ps before repair, all on scan-port paths (runs/placement.rst). The
  tiles' scan chains are not yet reachable from the top's ports.
- Clock trees, routing, GDS, the hand-off views, `make signoff` and every
  check that needs a routed database. RTL freeze is not declared.
- Gate-level simulation, the scan shift simulation, flat timing, idle power,
  skew and insertion, clock-path slew and IR drop are not written or not run.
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
| scripts/ | floorplan check and layout picture |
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
| `make check-floorplan` | holds the placed levels to the floorplan targets |
| `python3 model/gen_cases.py` | regenerates tests/cases |

The test command is `bash .ci/run`.
