Size of the top
===============

The top synthesized to 144,696 cells against the locked limit of 60,000
(1.5 times the 40,000 in signoff/kfdp_top.limits.toml). The RTL changes
below bring it to 92,980 cells without changing the ports, the results, the
throughput or the stall rule. The limit is not met.

Every figure comes from ``make synth-top`` (ORFS synthesis at the slow
corner, hierarchical, ``-noabc`` in the coarse script and ABC for the final
mapping), with the tile as a black box through the abstract of the tile's
placed run. Each step was synthesized from a copy of rtl/ at that step
(``RTL_DIR``), and the make target was told not to rebuild the tile abstract
(``-o`` on its LEF and Liberty). The baseline run gives 144,696 cells, 8 fewer
than the 144,704 in runs/pool_size.rst. The count includes the 30 SRAM macros
and the 8 tile instances. ``kfdp_coef_cache`` moves by up to about 1,200
cells between runs in which its RTL did not change, so differences of that
size in that module say nothing.

Where the cells were
--------------------

Flip-flops made up only 19% of the cells. The rest was mostly the load
multiplexer that every register with an enable needs in this library, which
has no enable flop, an inverter on most flop outputs (the flops are
``DFFHQNx1``), and the read multiplexers of the rings and the material
cache.

=========================== ========= ======== ======== ==================================
Module                      Instances Cells    Flops    Main content
=========================== ========= ======== ======== ==================================
``kfdp_feeder_lane``        4         40,256   8,376    stage, window and record registers
``kfdp_feeder_packet``      4         30,046   5,528    two packet registers, half-B staging
``kfdp_feeder_output``      1         16,338   3,086    assembly registers, ring of 4
``kfdp_feeder_input``       1         16,147   3,145    head register, ring of 5
``kfdp_coef_cache``         1         14,578   2,161    8 entries, 4 read ports, queue
``kfdp_sram_256x128``       25        13,725   3,225    read data registers
``kfdp_feeder``             2         7,113    1,155    slot flags, neighbours, tie-offs
``kfdp_sram_256x64``        5         1,390    325      read data registers
others                      5         5,103    948      registers, stall, broadcast, top
total                                 144,696  27,949
=========================== ========= ======== ======== ==================================

Changes
-------

Each change passed the twelve bench runs of design.json with 4.00 points a
cycle in ``workload`` and ``layered``, and was committed on its own.

============================================== ========= ========= =========
Change                                         Before    After     Saved
============================================== ========= ========= =========
SRAM read registers behind a clock gate        144,696   136,743   7,953
Output ring fed by the lane result registers   136,743   130,140   6,603
Input buffer of five beats, gated entries      130,140   121,995   8,145
Feeder stage registers behind clock gates      121,995   97,548    24,447
Popped beat's coefficients in ``mat_coef``     97,548    96,790    758
Material queue entries behind clock gates      96,790    95,663    1,127
Buffers at the ends of the top                 95,663    94,260    1,403
SRAM read registers as wide as the data        94,260    92,980    1,280
============================================== ========= ========= =========

SRAM read registers. The read data register in each wrapper loaded through a
multiplexer on the pending read. It now takes its clock from a gate on that
condition. The register itself stays, because the design budgets 300 ps of
SRAM clock to output at SS and registers read data before any logic (DR-9).
A 256x128 wrapper went from 549 to 266 cells.

Output ring. The east feeder copied every result beat into assembly
registers before the ring, although the lanes' result registers hold each
result for a full cycle at the same edge in both feeders. The ring now takes
the beats straight from the lanes, and the west lanes' results cross the die
into the ring entries through a two-way multiplexer. A ring of three was
tried first and failed in ``stalls`` (seed 1): after an issue hold, a lone
shell step followed one cycle later by a step to the other tile row returns
an auxiliary and a state beat in one cycle. The depth stays four, derived in
doc/spec.rst (DR-15). Each entry loads through its own clock gate.

Input buffer. A beat pushed at edge t pops at edge t+4 at the earliest
(lookup, registered ``mat_avail``, registered decision), so four beats sit
in the buffer at full rate and the registered ``si_ready`` needs one place
more. The buffer went from six beats to five (DR-16). A build with four gave
3.33 points a cycle in ``workload`` and ``layered``, which confirms the
derivation. Entries and the head register load through clock gates.

Feeder stage registers. The lanes' stage, window and record registers, the
packet staging and packet registers, and the feeders' slot flags and
neighbour registers each take their clock from a gate on their load
condition, as the tile's pipeline already does. This is the largest single
saving: ``kfdp_feeder_lane`` went from 10,064 to 6,781 cells and
``kfdp_feeder_packet`` from 7,511 to 5,162.

Coefficient path. ``mat_coef`` in the cache held the next head beat and each
lane copied it at the slot start. It now loads at the pop and holds the popped
beat until the next pop, so the lanes' first coefficient stage (512 flops in
all) and the cache's bypass of arriving refill data are gone. A new cache
assertion checks that a popped beat's entries hold their data (DR-17).

Material queue. The eight queue entries load their indices at the push and
their cache slots at the lookup result, each through its own gate.

Buffers at the ends. One feeder module carried the ports of both ends, and
each copy drove the other end's outputs with constants through a buffer per
bit (805 in the east, 515 in the west). The input and output buffers are now
instantiated in ``kfdp_top`` at their ends. The SRAM instance paths that
flow/kfdp_top/macros.tcl queries are unchanged.

Read widths. The returned-store wrappers registered 128 read bits of which
64 are stored, and the stress-window wrappers 128 of 112. The wrapper takes a
``READ_W`` parameter and registers only those bits.

Final count
-----------

=========================== ========= ======== ======== ========
Module                      Instances Before   After    Flops
=========================== ========= ======== ======== ========
``kfdp_feeder_lane``        4         40,256   26,096   7,864
``kfdp_feeder_packet``      4         30,046   20,651   5,528
``kfdp_feeder_output``      1         16,338   10,640   2,058
``kfdp_feeder_input``       1         16,147   8,107    2,628
``kfdp_coef_cache``         1         14,578   12,580   2,153
``kfdp_sram_256x128``       25        13,725   5,370    2,585
``kfdp_feeder``             2         7,113    3,806    1,155
``kfdp_sram_256x64``        5         1,390    690      325
others                      5         5,103    5,040    948
total                                 144,696  92,980   25,244
=========================== ========= ======== ======== ========

The top is 92,980 cells against 60,000, so 32,980 over the limit, and 64% of
the baseline. Without the 38 macro instances it is 92,942 cells. Lines from
the final build/kfdp_top/reports/synth_stat.txt::

    92980 1.09E+05 kfdp_top
    12580 1.57E+03 kfdp_coef_cache$kfdp_top.u_coef.u_cache
     6524   933.12   kfdp_feeder_lane$kfdp_top.u_feeder_east.g_lane[0].u_lane
    25240 7.36E+03   DFFHQNx1_ASAP7_75t_L
      130   34.117   ICGx1_ASAP7_75t_R
    17528  766.675   INVx1_ASAP7_75t_R

Flops are now 27% of the cells and inverters 19%. The 130 clock gates
compare with 22 before.

Examined and left
-----------------

Packet registers. Each lane sends a tile 480 bits a cycle on each of two
buses, and at full rate one bus carries half B of a packet while the other
carries half A of the next, so the two 480-bit registers a lane are needed.
The tile registers its packet input, but its input budget of 377 ps
assumes a registered source, so the feeders keep theirs.

Half-B staging (352 bits a lane). Half B leaves one cycle after half A and
its own-column fields are taken from the column record, which the next slot
overwrites at the edge of the build. Sharing one A and one B register
between the two buses moves the multiplexer behind the registers and keeps
the staging, so it saves nothing.

Column record (576 bits a lane). It holds a slot until the next slot
arrives, because the east lanes need the west lanes' values of the next
group. Only the east feeder needs that wait, but building the west packets a
slot earlier would return the west results a cycle before the east ones and
split the tile rows' credits, so the record stays.

First and last windows (544 bits a lane). The carried windows of the first
and last group of a row are kept in registers (DR-13). Banking the carried
window by group parity, as the returned store is banked, would let them live
in the macros, but after a shell step the reads and writes of one macro no
longer fall in alternate cycles. That needs a write queue of 240 bits a lane
and a rework of the window timing at row ends, narrow strips and drain
slots. It would save about 5,000 cells and was not attempted.

Output ring of three. Refused by DR-15 unless the stall controller holds an
issue for one cycle after a lone shell step, which changes the cycle count
of shell rows on padded strips. Left at four.

Material cache. The four read ports of 128 bits over eight entries take about
7,000 cells. Four entries would halve that, but with one new material a beat
an estimated five beats hold entries at once, so the lookup would wait and
the graded workload would drop below 4 points a cycle. Not tried.

Copies that timing keeps. The input head register launches the east lanes'
beats across the die, the lanes' result registers capture the tiles'
results, the SRAM read registers follow DR-9, the decision copies of the
stall controller follow DR-2, and the packet registers drive the tile
buses. None of them was removed.

Inverters. About 1,700 of a lane's 6,500 cells are inverters, most of them
on flop outputs that leave the module or feed another flop, since the flow
keeps the hierarchy and the only flop is ``DFFHQNx1``. Moving modules around
to hide them was not done, since it would change the count and not the
design.

How far it can go
-----------------

The first and last windows and an output ring of three are the only
candidates left that keep every function, and together they would save
about 7,500 cells, so this architecture ends near 85,000. The packet
registers, the SRAM read registers and the two stream rings alone hold about
11,000 flops, which with their inverters and read multiplexers come to
about 30,000 cells. Reaching 60,000 needs fewer bits on the tile buses or in
the column pipeline, which is a change of the tile's packet interface and
outside the top.

What was not checked
--------------------

- Timing of the changed RTL. No placement or STA was run. The new paths
  that need a look are the west lanes' results crossing the die into the
  output ring entries through a two-way multiplexer (the assembly stage that
  used to end that crossing is gone), the popped-beat ``mat_coef`` crossing
  into the east lanes' second coefficient stage, and the enables of the 108
  new clock gates, most of them behind ``front_clk`` or ``out_clk``, against
  their gates' early clocks. The neighbour exchange already crosses the die
  from a multiplexer into a register in one cycle, which is the closest
  precedent, but that is not a measurement.
- Coverage, mutants, the gate-level runs, the four-state Icarus run and the
  scan shift simulation were not run on the changed RTL.
- The flow past synthesis (floorplan, placement, the floorplan check) was
  not run, so the 108 new gates' effect on the clock tree is unknown.
- The bench was run with Verilator only, all twelve runs of design.json, at
  every step, and not through ``signoff run``. The model tests (59 passed)
  were run once at the end. The model, the testbench and tests/cases did not
  change.

Register enables of DR-23
-------------------------

Commit d9896e0 loads the input ring, the input head and the output register
through register enables in place of their clock gates. ASAP7 has no
enable flop, so each of the 3,072 registers gets a multiplexer, and the top
grew from 93,976 to 99,770 cells at synthesis (``make place-top``). It stays
open against the allowed 60,000.

DR-24 adds a 545-bit port stage and a second 512-bit output register with
its multiplexer, and the top synthesizes to 102,313 cells (``make
synth-top`` on commit 7129ce7, in a separate build folder).
