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
commit 82ef91c, from the final database of the flow of commit 530c273,
with the cells of each unit in their own colour, the eight tiles in two
rows on either side of the spine and the SRAM macros at both ends.
The placed and routed tile are in runs/kfdp_tile_placed.png and
runs/kfdp_tile_routed.png.

## Targets and results

Both levels are laid out on the present RTL and flow, the layouts of commit
530c273: the tile built from synthesis by the flow of commit 16b4e6f, the
top built from synthesis by the flow of commit e26f9ea through its `route`
stage, then its `eco` stage of commit b642a7e and `master` stage of commit
530c273. The sign-off figures below come from
`signoff run signoff/kfdp_tile.toml -j 4 --record` on commit b0b7d0d (the
tile's files are the same since) and
`signoff run signoff/kfdp_top.toml -j 12 --record` on commit 2c18cd4, and
the project's own checks from the commands named in the last column, run
on commit 2c18cd4 on the same layouts. The tile is signed off; the top ends in SIGNOFF OPEN and is not signed off.
Placement and clock-tree figures are at the slow corner with placement
parasitics and rest on the typical-only SRAM views, so they are estimates.
runs/table.rst lists every run of the flow.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Interior throughput | 4 points a cycle | 4.00 (workload), 4.00 (layered), 4.00 (staggered) on RTL | bench of both sign-off runs |
| Bench, twelve runs | all pass | 16 of 16 items pass, one-row strips with a shell (`edges`) and staged words across a core reset (`registers`) included; back-pressure on `so_ready` in every phase of the output stage in the `stalls` runs | top sign-off run |
| Coverage | 90% lines and branches | 99.85% lines, 99.62% branches | `signoff run --only lock,design,bench,coverage,mutants -j 6`, top, commit 82ef91c (bench and RTL unchanged since) |
| Mutants, top | 85% of 30, 70% of 20 control | 30 of 30, 18 of 20; survivors `bank_load` stuck at 1 (proved equivalent by an SBY miter under the stall controller's `bank_row` rule, run on the RTL of commit 82ef91c) and the input stage's clock-gate enable stuck at 1 (proved equivalent with `scan_en` low by an SBY miter on the RTL of commit f950916, whose files in that proof 82ef91c leaves unchanged); each proof's assumption held by a bound checker in every bench run | same run; runs/mutants.rst |
| Four-state reset check | no unknown control output after reset | passes, 1,045 `clk` and 196 `cfg_clk` cycles | `make xcheck`, commit 07545b7 (RTL unchanged since) |
| Constraints, early sign-off | limits of both levels | tile: sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3; top: 23 of 23, 19 of 19, 3 of 3 | `make early-tile`; `signoff run --early` on the top's synthesis netlist, commit ebefaab |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass, 1,815 s at 4 cores, its 20 recorded figures unchanged | tile sign-off run; runs/signoff.rst |
| Tile detailed routing | no violation | 0 router violations, 0 DRC violations, IR drop 0.19% | same run |
| Tile timing at sign-off | setup and hold met at every corner | setup +5.3 ps (SS), hold +5.2 ps (FF), no pin over the slew limit | same run; 13 threshold swaps in the tile's ECO stage (runs/eco.rst) |
| Tile gate-level runs | every bench run on both netlists | 24 of 24 items | same run |
| Tile clocks | skew 100 ps, insertion 600 ps | 10 of 10 clock items pass; mean arrival 282 ps at SS and 166 ps at FF | same run; `final` stage of the tile |
| Tile power | no limit of its own | 14.36 mW on the workload | same run |
| Mutants, tile | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 | same run |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 checks pass (macros, DRC, LVS, routing, IR, power, gatesim, equivalence, crossings, levels, sdc, bench, coverage and mutants among them); open, each under its pending row: slack, clocks, electrical; 4,509 s at 12 cores | top sign-off run, runs/signoff.rst, runs/signoff.csv |
| Top setup at placement | WNS -47 ps or better | -8.1 ps, TNS -16 ps, 120,729 cells at 59.3% | `make place-top report-top TILE_ABSTRACT=placed`, flow of commit e26f9ea, runs/clock_tree.rst |
| Top clock-tree stage | skew 100 ps, insertion 600 ps | setup -40.2 ps and hold -9.2 ps after the stage, 6,400 hold buffers | `cts` stage, same build, runs/clock_tree.rst |
| Top global routing (DR-7) | no overflow | 0 overflow, setup -108.8 ps and hold -30.0 ps on its routes, 1,510 s at 8 threads | `groute` stage, same build, runs/clock_tree.rst |
| Top detailed routing | no violation | `route` stage: 0 router violations after 9 passes, 2,609 s at 14 threads; ECO stage, after its cell changes and with the routed tile's obstructions, every signal wire routed again in full on the kept guides: 0 violations after 7 passes, 2,432 s at 12 threads, 2.43 m of wire, 0 antenna violations | `route` stage, flow of commit e26f9ea; `eco` stage, commit b642a7e; runs/eco.rst |
| Top DRC and LVS | clean | DRC passes on the deck's 531 windows that the run draws of 2,655, the SRAMs as black boxes of their LEF pins; LVS 7 of 7, the GDS's metal and vias traced to the cells' pins (the kit has no LVS deck, so no device is extracted), no short or open | top sign-off run |
| Top timing | setup and hold met at every corner | setup -104.7 ps at SS (81 of 61,576 endpoints, -958 ps in all), on the register file's decoded enable from `u_regs/access_addr[0]` to the clock gate `u_regs_u_regs_gate_u_icg_tap51` at the far tap; hold -6.9 ps (SS, 4 endpoints), -4.3 ps (TT), -6.1 ps (FF, 90 endpoints), all on scan links from a QN to the next flop's SI; the same in the shift mode | top sign-off run; the ECO stage's figures in runs/eco.rst |
| Top electrical | no pin over the slew limit | 84 pins over 320 ps at SS, 2 at TT and FF, the worst `wire18367/A` at 647 ps | top sign-off run |
| Top clocks | skew 100 ps, insertion 600 ps | 13 of 16 items; one port register, `u_regs/prof_addr[7]`, 51.6 ps from the port registers' mean at SS against 47.15 ps, and 137.8 ps of clock slew at TT on its clock pin against 60 ps | top sign-off run |
| Top gate-level runs | every bench run on both netlists | 24 of 24 items | top sign-off run |
| DR-2 stall to tile gates, DR-9 SRAM reads | met | both met in the `final` stage's report at SS: the worst path into a tile's `tile_en` +40.4 ps (`u_tile_5`), the worst SRAM read path +228.8 ps (`u_coef.u_cache/u_table`) | `final` stage of the top, commit 530c273 |
| Flat timing over both levels | setup and hold met | func at SS: setup -104.7 ps (TNS -1,125.5 ps), hold -17.4 ps on `si_data[511]` into `u_input/stage_data[511]`, setup into the tiles -43.2 ps, hold out of the tiles -6.1 ps; func at FF: setup +168.8 ps, hold -15.4 ps (out of the tiles); shift: setup +69.3 ps (SS), hold -17.4 ps (SS) and -15.4 ps (FF) | `make flat-timing` with the sign-off runs' SPEF |
| Skew and insertion over both levels | 100 ps, 600 ps | clk in func at SS: insertion 701.2 ps, spread 157.4 ps, path skew 310.4 ps; at FF 456.5, 116.4 and 203.3 ps; `cfg_clk` meets both | `make clock-tree`, same inputs |
| Static IR drop | 2.5% top, 0.5% tile | top 1.03% on VDD and 0.96% on VSS, at `clock_trunk_3_2`; tile 0.19% | sign-off runs |
| Idle power | at most 15% of full load | 3.94% of the workload's standard-cell power at TT (5.25% with the SRAM macros), each level with its sign-off extraction; 4.00 interior points a cycle on the workload over both levels' final netlists | `make idle-power`, same inputs, runs/idle_power.rst |
| Tile utilization | 58% at RTL freeze | 58.03% at floorplan, also on the final database | `make check-floorplan-final` |
| SLVT share | at most 28% of cells | 17.8% over both levels' final netlists (top 14.3%, tile 18.8%) | `make slvt` |
| Tile cells | 54,000 planned | 53,272 at synthesis | tile sign-off run; runs/pool_size.rst |
| Top cells | 100,000 planned | 102,135 at synthesis with the select copies (DR-26); signoff's size check passes | `make synth-top`, RTL of commit 82ef91c; top sign-off run; runs/top_size.rst |
| Die aspect, channels | about 1.3:1, 12 um | 1.298, 11.95 um on the final database | `make check-floorplan-final`, runs/placement.rst |
| Scan shift on final netlists | every chain flushed | top with the tiles: 16 chains, 84,949 flops, all pass (Verilator build 487 s, 9.7 GB) | `make scan-top SCAN_JOBS=2` on commit 07545b7, whose top netlist is the same file (same SHA-256) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | `make views` writes them for both levels from the final databases; it has not run on these layouts | `make views` |

## What is closed and what is open

Closed: the specification and interface, the reference model and its
tests, the RTL and testbench with its twelve runs, coverage and mutants of
both levels, RTL freeze at commit 3781b90 with the six changes after it,
each from a report or a failing test and in doc/design_review.rst (DR-23 to
DR-28), the four-state reset check, the constraints of both modes, the tile
signed off (SIGNOFF PASS on commit b0b7d0d), and the top routed to GDS on
the present RTL and flow with no router or antenna violation, DRC and LVS
passing in its sign-off run, and IR drop, power and gate-level runs
passing there too. Every ECO script in the tree is a stage of the present
flow. CI (`bash .ci/run`, with an empty HOME and `CI_JOBS=6`) passed on a
clone of commit 25ba44c ("ci: 6 passed, 0 failed", in about 12 minutes),
and has not run on the later commits, which change only the README, the
records and signoff/pending.

Open, each with its figure in signoff/pending (rows named `kfdp_top:CHECK`
are the top sign-off run's, `flat_timing` and `clock_tree` the project's
scripts'):

- Setup on the top: -104.7 ps at SS on the register file's decoded enable
  to a clock gate at the far tap (155.7 ps of wire across the spine, a
  clock-gate setup of 81.5 ps, runs/eco.rst). No threshold swap mends it;
  it needs a change of the gate's place or of the enable's register.
- Hold on the top: -6.9 ps (SS) and -6.1 ps (FF) on scan links, which the
  full route after the ECO's cell changes took below the stage's +4.2 and
  +1.4 ps, timed with the new nets on pin loads.
  A second hold round on the routed database needs another full route and
  has not been run.
- Electrical: 84 pins over the slew limit at SS after the ECO's slew
  repair, the worst a repair buffer's input at 647 ps.
- Clocks on the top: the port register `u_regs/prof_addr[7]` is driven by
  a clock-gate clone (ICGx1) about 95 um away, which gives its clock pin a
  slew of 137.8 ps at TT and an arrival 51.6 ps from the port registers'
  mean at SS.
- Flat timing over both levels: the misses above, hold -17.4 ps at SS on
  the stream input's port paths into `u_input`, setup into the tiles
  -43.2 ps and hold out of the tiles -15.4 ps (FF).
- Clocks over both levels: insertion 701.2 ps at SS against 600 ps, spread
  157.4 ps and path skew 310.4 ps against 100 ps. The path skew counts
  clock-gate enable checks, whose gates sit at their taps ahead of their
  registers.
- Hand-off views of these layouts have not been written.
- Only `POOL_SIZE` 8 is built, the smallest pool at which the tiles keep up
  with one beat a cycle on the streams (runs/pool_size.rst).
- Release 1.0 has not been made: it starts from one `make signoff` from a
  clean checkout, which has not run on this commit.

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
