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

The tile is signed off; the top is not. The RTL was frozen at commit
3781b90 (runs/freeze.rst). Two changes followed, each from a report of the
top's clock-tree stage: commit d9896e0 loads the stream rings through
register enables in place of clock gates (DR-23), and commit c039842
registers the stream ports (DR-24). The tile's RTL is unchanged since
freeze. The top's placement figures come from the RTL of DR-24, and its
clock-tree and global-route figures from the RTL of DR-23, as each row
names. Placement and clock-tree figures are at the slow corner with
placement parasitics and rest on the typical-only SRAM views, so they are
estimates. Each figure names the run behind it, and runs/table.rst lists
the runs of earlier sessions.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Interior throughput | 4 points a cycle | 4.00 (workload), 4.00 (layered), 4.00 (staggered) | `signoff run --only lock,design,bench,coverage`, top, commit d9896e0 |
| Bench, twelve runs | all pass | 16 of 16 items pass, 73 s | same run |
| Coverage | 90% lines and branches | 99.85% lines, 99.60% branches | same run |
| Mutants, top | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 | `signoff run --only mutants`, top, commit d9896e0, runs/mutants.rst |
| Mutants, tile | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 | `signoff run` (whole), tile, commit b962120 |
| Four-state reset check | no unknown control output after reset | passes, 1,045 `clk` and 196 `cfg_clk` cycles | `make xcheck`, commit ebefaab |
| Constraints, early sign-off | limits of both levels | tile: sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3 (RTL before freeze); top: 23 of 23, 19 of 19, 3 of 3 | `make early-tile`; `signoff run --early` on the top's synthesis netlist, commit ebefaab |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks pass | `signoff run` (whole), tile, commit f3fdc95 (tile design of b962120), runs/signoff.rst |
| Tile detailed routing | no violation | 0 router violations, 0 DRC violations, IR drop 0.19% | whole run, tile, commit b962120 |
| Tile timing at sign-off | setup and hold met at every corner | setup +6.7 ps, hold +3.2 ps (worst corners), no pin over the slew limit | `--only electrical,slack`, tile, commit b962120, after the ECO stage (runs/eco.rst) |
| Tile gate-level runs | every bench run on both netlists | 24 of 24 items, from three random starts and from all ones | same run |
| Tile clocks at sign-off | skew 100 ps, insertion 600 ps | skew 109 ps, latency 293 ps at SS | same run |
| Tile power | no limit of its own | 13.97 mW on the workload | same run |
| Top setup at placement | WNS -47 ps or better | -32.3 ps, TNS -39.3 ps, two scan-path endpoints in the func mode; 131,452 cells | `make place-top report-top`, commit a7cec08, runs/placement.rst |
| Top clock tree | skew 100 ps, insertion 600 ps | top registers at a mean of 741 ps, tiles' registers at 748 ps, before repair; setup -372.8 ps and hold -85.2 ps after repair with 15,927 hold buffers | `cts` stage of the top, commit 0ebe7ae, runs/clock_tree.rst |
| Top global routing (DR-7) | no overflow | 0, every layer under 30% used | `groute` stage of the top, commit 0ebe7ae, runs/routing.rst |
| DR-2 stall to tile gates | met | +326.9 ps at the tiles' `tile_en` pins | runs/placement.rst, before freeze |
| DR-9 SRAM reads | met | table read flops beside the macro; SRAM address and enable pins -18.4 to -130.8 ps after the tree | `cts` stage of the top, commit 0ebe7ae |
| Tile utilization | 58% at RTL freeze | 58.03% at floorplan, 63.9% placed | `make report-tile`, commit 77d60d9 |
| SLVT share | at most 28% of cells | tile 19.2% routed, after the ECO; top 18.1% placed | ECO stage report, tile, commit b962120; `make report-top`, commit 0ebe7ae (estimate) |
| Tile cells | 24,000 planned, 72,000 allowed | 53,272 at synthesis | runs/pool_size.rst |
| Top cells | 40,000 planned, 60,000 allowed | 99,770 at synthesis (DR-23), 102,313 (DR-24) | `make place-top`, commit d9896e0; `make synth-top`, commit 7129ce7; runs/top_size.rst |
| Die aspect, channels | about 1.3:1, 12 um | 1.298, 11.95 um | `make check-floorplan`, runs/placement.rst |
| Skew and insertion over both levels | 100 ps, 600 ps | not measured: the top is not routed | |
| Static IR drop | 2.0% top, 1.0% tile | tile 0.19% at the workload's power; top not routed | `signoff run` (whole), tile, commit b962120 |
| Idle power | at most 15% of full load | 1.66% of standard-cell power on placed netlists of an older top, without clock trees or parasitics (estimate) | `scripts/idle_power.py`, development run |

## What is closed and what is open

Closed: the specification, the reference model and its tests, the RTL and
testbench with its twelve runs, coverage and mutants of both levels, RTL
freeze, the four-state reset check, the constraints of both modes, both
levels placed at full size, and the tile routed to GDS with its ECO stage,
its LEF and Liberty views written one corner a session. The tile is signed off: its whole run on commit f3fdc95 ended in SIGNOFF
PASS with 26 checks passed, gate-level runs from all ones included. The top's floorplan keeps the
spine's band free of SRAMs, and its first global route left no overflow.
The top's crossing entries are written and passed on a clock-tree netlist.
The scan chains of both levels are reachable from the top's ports, and the
flow's stages through GDS, the hand-off views and `make signoff` are
scripts. CI (`bash .ci/run`) passed on commit 18adddb in 2,299 s.

Open, each with its reason and figure in signoff/pending:

- The top is not routed to GDS. After its clock tree (RTL of DR-23) it
  misses setup by up to 214 ps on the stream ports' paths: the enables from `si_valid` and
  `so_ready` reach 3,072 registers through about twelve cells of decode and
  fanout, the output unit is spread over most of the spine, and the 5%
  clock derates over an insertion of about 740 ps take about 100 ps from
  paths whose clocks part at the root. The insertion is over the 600 ps
  target, and hold repair added 15,927 buffers. DR-24 registers the stream
  ports. A trial placement of it in a separate build folder no longer fails
  on `si_valid` and `so_ready`, but the output pointer misses the `so_data`
  budget by 156.5 ps across the spine (runs/placement.rst). The top's whole sign-off
  run, hand-off views and `make signoff` are open.
- The top is 99,770 cells at synthesis against the allowed 60,000
  (runs/top_size.rst).
- Flat timing, skew and insertion over both levels, the SLVT share and the
  idle-power ratio need the routed top and have not run on final netlists.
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
