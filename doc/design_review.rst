Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each fault below was shown with a failing
case. The fix is in doc/spec.rst, and the last column names the test or run
that covers it. Runs of the testbench are named by their ``+test`` argument.
The cases DR-10 to DR-14 come from a second reading of the plan, and DR-15 to
DR-17 from the reduction of the top's buffers and coefficient path
(runs/top_size.rst). DR-26 comes from a review of the output stage's select
copies against the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Line buffers that swap sides every row meet the trailing tile results
       of the previous row on one single-port macro for a round trip at the
       start of every row, which corrupts windows or stalls the row.
     - Carried window in two ping-pong pairs per lane, rewritten the cycle
       after its read. Tile results go to a returned store of two macros per
       lane, banked by group parity, through a one-entry queue that yields to
       reads.
     - SRAM wrapper assertion of one access a cycle. Bench runs
       ``layered`` (width 1,024 without side shells) and ``fullwidth``
       (width 1,024 with shells of 32) against the model.
   * - DR-2
     - high
     - A stall register copied next to the tiles a cycle later lets
       ``tile_en`` fall after edge t+2, so the tiles stop at t+3, one cycle
       past the limit, and the held output assembly loses a result.
     - The decision register itself is replicated, one copy per tile and
       feeder, each loaded at t+1 and driving ``tile_en`` into the entry
       clock gate. Feeders, SRAM enables and the assembly hold at the same
       edge.
     - Stall controller assertion on ``tile_en`` after ``out_en`` falls.
       Bench run ``stalls`` drops ``so_ready`` in every phase with a
       scoreboard. Clock-gating setup on every tile entry gate at SS, in the
       placement and sign-off timing runs.
   * - DR-3
     - high
     - After the last input beat of a strip the hold stayed asserted, and
       the output beats of the last two velocity rows waited for input beats
       that never come.
     - The feeders make beat rows N+2 and N+3 themselves and a drain slot
       pushes the last group out. doc/interface.rst gives the beat counts
       and contents at both ends.
     - Bench runs ``workload`` and ``edges`` (8 rows at widths 1,024 and 4,
       ``si_valid`` low after the last beat, time-out on a missing beat).
   * - DR-4
     - high
     - A reset during a stall never reached control registers behind a
       closed clock gate, and a beat could be taken at the edge after reset
       assertion.
     - Gate enables forced on and SRAM writes off while the synchronized
       reset is asserted. ``si_ready`` and ``so_valid`` fall with the
       asynchronous assertion. Minimum reset lengths in doc/spec.rst.
     - Bench runs ``resets`` (each reset alone and both, at minimum length,
       with ``so_ready`` low and with the stream idle) and ``transfers``. The
       four-state simulation after reset is not yet a project script.
   * - DR-5
     - high
     - Steering by group parity booked a tile's pool twice after a left
       shell step, at odd group counts and at pool sizes 6 and 7.
     - North or south from a running group count that carries across rows,
       per tile-row issue credits counted in enabled tile cycles, and equal
       latency for interior and shell steps.
     - Tile assertion that no multiplier window is booked twice. Bench runs
       ``edges`` (width 4), ``fullwidth`` (widths 1,024 and 1,020 at shell
       width 32) and ``layered`` (shell width 0). The figure is 4.00 at ``POOL_SIZE`` 8. Pool sizes other than 8
       are not built, because only ``ceil(16/P) = 2`` meets the throughput
       target.
   * - DR-6
     - medium
     - Per-row constants that switch at a row boundary reach the last step
       of one row or the first of the next with the wrong profile.
     - Two banks of row constants, selected by a row-parity bit in every
       packet, each reloaded only after its last step has retired.
     - Bench runs ``edges`` and ``stalls`` on the shell case, with a
       different z profile in every bottom-shell row.
   * - DR-7
     - high
     - A 70 um spine has about 2,900 usable east-west tracks against about
       3,500 nets at the cut beside each feeder.
     - Spine of about 100 um, tile pins on M3 and M5 along the spine edge.
     - Top floorplan and global route with overflow and the congestion map
       at both spine cuts. First global route (runs/routing.rst): no 40 um
       square of the spine between the tiles is above 70 overflow, but the
       ends beside the feeders' SRAMs carry most of 7,664, so the top is not
       routed.
   * - DR-8
     - medium
     - A single-port material table serves one material a cycle, so a stall
       on every miss halves the rate of a model that changes material every
       four points.
     - Indices looked up as the beat enters the input skid buffer and the
       cache refilled ahead of use.
     - Bench runs ``workload`` (graded model) and ``layered``, each printing
       its points-a-cycle figure (4.00 and 4.00).
   * - DR-9
     - medium
     - The fakeram views are typical only, and a read path closed at the
       typical delay plus 10% may fail at SS.
     - 300 ps clock-to-output budget at SS, read data registered before any
       logic, figures that rest on the views marked as estimates.
     - SDC derate of the SRAM views at the slow corner, with the read paths'
       slack in runs/placement.rst once the top is placed.
   * - DR-10
     - high
     - A credit, padding or cache wait raised the global hold, which gated
       the tiles whose progress it waited for, so the block hung or booked
       a pool twice.
     - Two decisions. The output hold stops everything, the issue hold only
       the feeder fronts. Credits count enabled tile cycles. The refill
       engine and the material table are never held.
     - Stall controller credit assertion. Bench runs ``edges`` (shell,
       narrow and tables cases: credit, padding and cache waits) and
       ``stalls``.
   * - DR-11
     - high
     - Velocities above the surface were undefined and ``szz`` of row 0 was
       not forced to zero, so a rigid motion made false stresses at the
       surface.
     - Image rules for every field above row 0, ``szz`` and ``rzz`` of row
       0 stored as zero.
     - Model tests on rigid motion and on row 0. Bench run ``edges`` with
       the surface and rigid-motion cases.
   * - DR-12
     - medium
     - A hold gated the tile clocks while the coefficient unit was loading a
       row bank over the broadcast bus, so a word was lost.
     - The tile's broadcast registers sit behind their own clock gate,
       enabled by ``bc_we``.
     - Bench run ``stalls`` on the bottom-shell case, with holds at every
       phase.
   * - DR-13
     - high
     - With read data registered, the last carried-window write of a row
       fell on the cycle of the next row's first read of the same macro.
     - The window of the last group of a row is kept in a register and
       never written to a macro.
     - SRAM wrapper assertion in every bench run, on strips with and
       without side shells.
   * - DR-14
     - medium
     - CPML profile writes were not refused during a strip, so a row could
       read a new z profile against an old staged x profile.
     - Profile writes, and writes of the strip, shell and time-step
       registers, are refused while a strip runs.
     - Bench run ``registers`` (every refusal while ``BUSY``).
   * - DR-15
     - high
     - An output ring of three entries, sized for one beat a cycle,
       overflows. After an issue hold, a lone shell step followed one cycle
       later by a step to the other tile row returns an auxiliary and a
       state beat in one cycle (bench run ``stalls`` with seed 1).
     - The ring keeps four entries and takes two writes a cycle. A cycle
       with two beats is never followed by another, so a hold raised at a
       count of two sees at most three more beats.
     - Output ring overflow assertion in every bench run, and bench runs
       ``stalls``.
   * - DR-16
     - medium
     - An input skid buffer of four beats cannot keep the stream at full
       rate, because the material lookup and the registered decisions put
       four edges between push and pop. The workload falls to 3.33 points a
       cycle.
     - Five beats, a head register and a ring of four.
     - Bench runs ``workload`` and ``layered`` print 4.00.
   * - DR-17
     - medium
     - ``mat_coef`` now holds the popped beat instead of the next head, so a
       pop that came before the refill data reached its entry register would
       hand the tiles stale coefficients.
     - A beat counts as ready one cycle before its data arrives and is popped
       two cycles after that at the earliest, so the entry is written first.
     - Cache assertion that every entry of a popped beat holds its data.
       Bench runs ``workload``, ``stalls`` (tables case) and ``edges``.
   * - DR-18
     - high
     - With every signal pin of the tile on the south edge, global routing of
       the placed tile overflows on M3 and M5 along that edge and in the
       corner where the broadcast registers sit by their pins: 21,749 gcells
       at a density of 0.72 and 11,191 at 0.62 (``runs/routing.rst``).
     - The tile holds cells to 40% of the 10 um along the pin edge and to
       50% of the broadcast corner during global placement. Global routing
       then ends with no overflow.
     - ``groute`` stage of the tile, which refuses detailed routing while
       overflow remains.
   * - DR-19
     - high
     - The output ring drives ``so_data`` through its 512-bit read
       multiplexer, and placement puts the ring between the lanes that write
       it, so the ``so_*`` outputs miss their 424 ps budget by up to 352 ps
       at placement (``runs/placement.rst``).
     - ``so_data`` comes from an output register that takes the ring's
       oldest beat, and ``so_valid`` and ``si_ready`` are gated by the
       ``rst_n`` port rather than by the synchronized reset in the middle
       of the spine.
     - Bench runs (all pass with the register), and the ``report`` stage
       of the top.
   * - DR-20
     - high
     - Registers of one gate level arrived 190 ps before those of two, and
       the tree builder padded the broadcast branch by 190 ps, a skew of
       311 ps in the tile (``runs/clock_tree.rst``).
     - Every tile register is one gate from the clock pin, the tree builder's
       padding is off and the leaves are balanced by buffers.
     - ``cts`` stage of the tile: leaves within 51 ps.
   * - DR-21
     - high
     - The top's tree from the tree builder clocks the top's registers
       between about 490 and 1,070 ps (a setup skew of 551 ps at the slow
       corner), so hold repair put in 26,286 buffers and still missed by
       435 ps, and setup missed by 418 ps (``runs/clock_tree.rst``).
     - Each clock gate behind another takes its parent's clock with the
       product of both enables, the tree builder balances the gated branches,
       each SRAM hangs on a chain below its own clock net, and the clock pin
       drives the root through a trunk that is fixed at the spine.
     - ``cts`` stage of the top (commit 390c9e9): registers at 649 to 754 ps
       (1st to 99th percentile) after repair, the tiles' at 727 ps. The
       insertion is still over 600 ps, and the top is not routed yet.
   * - DR-22
     - medium
     - Gate-level bench runs from an all-ones start stop at time 0, because
       the RTL's hazard checks judge state that reset has not yet cleared
       (``kfdp_feeder_output``, sign-off's gatesim check on the tile).
     - Each module's hazard checks wait for a clock edge inside reset, by a
       simulation-only flag. The synthesized netlists of both levels are
       unchanged apart from source line attributes.
     - Sign-off's gatesim check on the tile: 24 of 24 items pass, from three
       random starts and from all ones.
   * - DR-23
     - high
     - The clock gates of the input ring, the input head and the output
       register take enables that follow ``si_valid`` and ``so_ready``, and
       their clocks arrive about 320 ps before their registers, which span
       the spine. The gating checks miss setup by up to 169 ps in the top's
       ``cts`` stage of commit 390c9e9 (``runs/clock_tree.rst``).
     - These 3,072 registers load through register enables on the ungated
       clock. The clock gates of both rings' control and of the output
       ring's entries stay.
     - Bench runs (16 of 16 pass), coverage and mutants (30 of 30, 19 of 20
       in control logic) on commit d9896e0.
   * - DR-24
     - high
     - With the enables of DR-23, ``si_valid`` still reaches 2,560 register
       enables of the input ring and head through about twelve cells, and
       ``so_ready`` the 512 enables of the output register across the spine.
       After the top's tree these paths miss setup by up to 214 ps (``cts``
       stage of commit 0ebe7ae, ``runs/clock_tree.rst``).
     - ``si_valid`` and ``si_data`` load a port stage register, and the head
       and ring load from it. ``si_ready`` counts the staged beat. Two output
       registers take turns at ``so_data`` behind a pointer register, so
       ``so_ready`` reaches only the pointer and two full flags, and the
       output registers sit behind clock gates enabled from registers. The
       input gains one cycle of latency.
     - Bench runs (16 of 16 pass, 4.00 points a cycle), coverage (99.85% of
       lines, 99.61% of branches), mutants (30 of 30, 18 of 20 in control
       logic) and the four-state reset check on the RTL of this change. Not
       yet synthesized or placed.
   * - DR-25
     - medium
     - The top's gate-level test ``resets`` fails on the final netlist from
       every start with the tile's assertion that a packet books a
       multiplier window twice, while the synthesis netlist passes
       (sign-off's gatesim check on the top, design of commit 67561dd). The
       test enters shift mode, where the top's chains shift data through the
       packet registers into the tiles' ports (``runs/gatesim.rst``).
     - The tile's pool-booking assertion is judged only while ``scan_en`` is
       low. The change is inside the simulation-only block and keeps every
       line in place, so both levels' synthesized netlists are unchanged.
     - Both items of ``resets`` pass from all four starts in a scratch build
       of the gate-level bench on the final netlist; sign-off's own verdict
       is that of ``make signoff`` on commit f3c54ad.
   * - DR-26
     - high
     - The plan's output stage let only the register that is not presented
       take the ring's oldest beat, so after reset, or once both registers
       had drained, the presented register stayed empty, ``so_valid`` stayed
       low and the pointer never moved. In the same plan a single pointer
       selected all 512 ``so_data`` bits, and synthesis merges copies that
       load the same next state into one register.
     - The plan now states what the RTL does: the ring's oldest beat goes to
       the presented register while it is empty, and to the other one
       otherwise, and ``so_valid`` is the presented register's full flag.
       Sixteen copies of the pointer, one for each group of 32 ``so_data``
       bits, each toggling from its own output and kept apart in synthesis,
       select the port multiplexer. ``so_ready`` reaches 19 registers and no
       clock gate enable. The west edge has no such pair and was left as it
       is, since ``si_valid`` to ``u_input/ready_q`` met by 10.1 ps on the
       routed top of commit 711c845.
     - Bench runs on the RTL of this change, 16 of 16 (``signoff run
       --only lock,design,bench``), and the RTL assertion that the copies
       equal the pointer. Back-pressure cases for every phase of the stage
       are listed in tests/cases/README.rst. Not yet placed or routed.
   * - DR-27
     - high
     - A one-row strip with a shell (W 12, N 1, S 4) gives 18 state-out
       beats for 17. The slot sequencer and the east feeder take every beat
       row from the first bottom-shell row to the last as a shell row, so
       beat row 3 (``r = 1``, ``q = -1``, both outside the strip) gets an
       auxiliary beat after every group, and every later beat is one place
       late. Strips with ``N >= 2`` are right.
     - The sequencer keeps one bottom flag by ``r``, cleared at the flush
       rows, and one by ``q``, set from beat row ``N - S + 4`` (4 for a shell
       deeper than the strip). The east feeder tests the same two ranges.
     - ``edges`` runs the cases ``one_row`` and ``one_row_wide``, with the
       beat count checked for every strip (commit 82ef91c).
   * - DR-28
     - high
     - A table read with nonzero ``reg_wdata``, or a refused write in a
       strip, followed by a core reset, writes the next entry with that
       access's data as word 0, because the reset opens ``regs_clk`` and the
       staged words load on the address decode alone.
     - The staged words, the last words and the entry addresses load only on
       an accepted write.
     - ``registers`` stages words of material 7 and profile 5 across a core
       reset after each kind of access and runs the ``shell`` case (commit
       82ef91c).
