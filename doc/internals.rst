Kielce-FDP unit interfaces
==========================

This document fixes the signals between the units of ``kfdp_top``. It
complements doc/spec.rst and doc/interface.rst. Every signal is in the core
domain unless it is named otherwise. ``rst_core_n`` is the synchronized core
reset, asserted asynchronously, and every unit uses it as a synchronous reset
of its control registers.

Clock gates
-----------

Each unit gates its own registers with ``kfdp_clock_gate``, and the test
enable is always ``scan_en``. A gate in front of registers with a
synchronous reset has the enable ``enable | ~rst_core_n`` so that a reset
reaches them. Datapath registers have no reset, and each group of them that
loads on one condition (a pipeline stage, a packet register, a buffer entry,
an SRAM read register) takes its clock from a gate on that condition instead
of a load multiplexer. SRAM wrappers block writes in reset on their own.

Enables
-------

The stall controller drives two decisions, each from a register that is
replicated next to its consumers.

============= ===================================================================
Signal        Meaning in the cycle in which it is high
============= ===================================================================
``out_en``    the result path, the output ring writes and the packet buses advance
``front_en``  the feeder fronts advance. Implies ``out_en``
``tile_en``   a tile advances. ``out_en`` and a step in flight in any tile
============= ===================================================================

Slot commands
-------------

The sequencer in ``kfdp_stall`` walks beat rows ``n = 0 .. N + 3`` and groups
``g = 0 .. G - 1``. A slot is one group of one beat row. It takes one front
cycle, or two for a shell step. After the last slot of a strip the sequencer
sends one drain slot, which pops nothing and issues nothing, so that the last
group's packets leave. Each feeder gets its own registered copy of these
signals, valid when ``front_en`` is high.

================= ====== ======================================================
Signal            Width  Meaning
================= ====== ======================================================
``slot_start``    1      a slot begins in this cycle
``slot_aux``      1      second cycle of a shell slot, the auxiliary beat
``slot_row``      13     beat row ``n``
``slot_group``    8      group ``g``
``slot_shell``    1      shell step
``slot_last``     1      ``g = G - 1``
``slot_flush``    1      no input beat: beat rows ``N + 2`` and ``N + 3``, and the
                         drain slot
``slot_drain``    1      the drain slot
``slot_issue``    1      the slot sends packets: beat rows 2 to ``N + 3``
``slot_south``    1      the slot's packets go to the south tiles
================= ====== ======================================================

A slot with ``slot_flush`` low pops one state beat at ``slot_start`` and, if
``slot_shell``, one auxiliary beat at ``slot_aux``. The feeder builds the
packets of slot ``k`` when the window data of slot ``k + 1`` arrives, so they
issue a fixed number of front cycles after ``slot_start`` of slot ``k + 1``.
That number is ``FRONT_LATENCY`` in ``kfdp_pkg``, counted to the front cycle at
whose end the packet registers take half A, and the last slot of a row issues
``FRONT_LATENCY + 1`` front cycles after its own last front cycle even when
the next row has not started.

Feeder and buffer outputs to the stall controller
-------------------------------------------------

==================== ====== ===================================================
Signal               Width  Meaning
==================== ====== ===================================================
``in_count``         3      beats in the input skid buffer
``issue_next``       1      packets issue at the next front cycle (west),
                            formed from registers through a mux on ``front_en``
``issue_next_south`` 1      ... to the south tiles
``issue_next_shell`` 1      ... of a shell step
``out_hold_req``     1      the output skid buffer cannot take the beats that
                            may still arrive before the hold acts
``out_idle``         1      no result in the east feeder and the output skid
                            buffer is empty
==================== ====== ===================================================

The stall controller loads ``front_en`` low for the next cycle when the next
front cycle would pop a beat that ``in_count`` cannot cover, would issue to a
tile row whose credit has not returned, would start a row before the
64-cycle row minimum or before the row's bank is loaded, or would pop a
material beat that is not in the cache.

Feeders and coefficient unit
----------------------------

============== ============ ======== ===================================================
Signal         From         Width    Meaning
============== ============ ======== ===================================================
``mat_push``   input buffer 1        a state beat of beat row 2 to ``N + 1`` entered the
                                     input port stage
``mat_index``  input buffer 32       its four material indices
``mat_avail``  coefficient  2        ready beats at the head of the material queue,
                                     saturating at 2, not counting a pop in this cycle
``mat_pop``    stall        1        the head material beat is consumed in this cycle
``mat_coef``   coefficient  512      the coefficients of the beat popped last, lane ``l``
                                     in bits ``128 l + 127`` to ``128 l``, in the material
                                     word order, from the cycle after ``mat_pop`` until
                                     the next pop. Each feeder takes the 256 bits of its
                                     own lanes in the slot's first cycle after its start
============== ============ ======== ===================================================

Coefficient unit and stall controller
-------------------------------------

================ ============ ===== ======================================================
Signal           From         Width Meaning
================ ============ ===== ======================================================
``strip_start``  registers    1     pulse, a strip begins with the current configuration
``stage_done``   coefficient  1     strip constants and x profiles are broadcast
``bank_load``    stall        1     pulse, load the bank of beat row ``bank_row``
``bank_row``     stall        13    the beat row
``bank_done``    coefficient  1     pulse, that bank is written
``strip_busy``   stall        1     a strip runs, until its last output beat has left
================ ============ ===== ======================================================

The stall controller raises ``bank_load`` for beat row ``n`` only after the
last step of beat row ``n - 2`` has retired, and starts the first slot of row
``n`` only after its ``bank_done``. While a row start waits for its bank or
for the row minimum, the front runs empty front cycles (``front_en`` high,
no ``slot_start`` or ``slot_aux``), so that the packets still queued in the
feeders leave and the rows that the wait depends on can retire.

Configuration
-------------

The register block drives ``cfg_width`` (11), ``cfg_rows`` (12),
``cfg_shell`` (6), ``cfg_scale`` (32) and ``cfg_cm`` (16). They change only
while ``strip_busy`` is low. Table writes reach the coefficient unit as
``mat_we``, ``mat_addr`` (8), ``mat_wdata`` (128), ``prof_we``,
``prof_addr`` (8) and ``prof_wdata`` (64).
