Kielce-FDP interface
====================

This document gives what is seen at the ports and registers of ``kfdp_top``
and ``kfdp_tile``. It is the reference for verification.

Top ports
---------

============== ====== ======== =========== ===============================================
Port           Dir    Width    Clock       Function
============== ====== ======== =========== ===============================================
``clk``        in     1                    core clock, 943 ps
``rst_n``      in     1        async       core reset, low active
``cfg_clk``    in     1                    register port clock, 5 ns
``cfg_rst_n``  in     1        async       register port reset, low active
``si_valid``   in     1        ``clk``     state-in beat offered
``si_ready``   out    1        ``clk``     state-in beat accepted when both are high
``si_data``    in     544      ``clk``     state-in beat
``so_valid``   out    1        ``clk``     state-out beat offered
``so_ready``   in     1        ``clk``     state-out beat taken when both are high
``so_data``    out    512      ``clk``     state-out beat
``reg_req``    in     1        ``cfg_clk`` register request
``reg_ack``    out    1        ``cfg_clk`` register acknowledge
``reg_we``     in     1        ``cfg_clk`` 1 for a write
``reg_addr``   in     12       ``cfg_clk`` word address
``reg_wdata``  in     32       ``cfg_clk`` write data
``reg_rdata``  out    32       ``cfg_clk`` read data, valid while ``reg_ack`` is high
``scan_en``    in     1                    scan shift enable, 0 in ``func``
``test_mode``  in     1                    test mode, 0 in ``func``
``scan_in``    in     16                   scan chain inputs
``scan_out``   out    16                   scan chain outputs
============== ====== ======== =========== ===============================================

Beat layout
~~~~~~~~~~~

Lane ``l`` of a 512-bit beat occupies bits ``128*l + 127`` to ``128*l``. Within
a lane, field ``k`` occupies bits ``16*k + 15`` to ``16*k`` in this order.

======= =================================== ======================================
``k``   State beat                          Auxiliary beat
======= =================================== ======================================
0       ``vx``                              ``psi`` of ``Dxvx``, row ``n - 2``
1       ``vz``                              ``psi`` of ``Dzvz``, row ``n - 2``
2       ``sxx``                             ``psi`` of ``Dzvx``, row ``n - 2``
3       ``szz``                             ``psi`` of ``Dxvz``, row ``n - 2``
4       ``sxz``                             ``psi`` of ``Dxsxx``, velocity row
5       ``rxx``                             ``psi`` of ``Dzsxz``, velocity row
6       ``rzz``                             ``psi`` of ``Dxsxz``, velocity row
7       ``rxz``                             ``psi`` of ``Dzszz``, velocity row
======= =================================== ======================================

The velocity row is ``n - 3`` in an auxiliary input beat and ``n - 4`` in an
auxiliary output beat. Bits 543 to 512 of ``si_data`` hold the four 8-bit
material indices of row ``n - 2``, lane 0 in bits 519 to 512. They are
ignored in auxiliary beats and in beat rows 0 and 1.

Streams
-------

Both streams are valid/ready streams on ``clk``. A beat moves at each rising
edge at which both signals are high. ``so_valid`` and ``so_data`` are held
until the beat is taken. The fabric may lower ``si_valid`` or ``so_ready`` at
any cycle.

``si_ready``, ``so_valid`` and every ``so_data`` bit come from registers,
through at most one two-way multiplexer or the gate of the ``rst_n`` port.
``si_data`` enters only the port stage's registers, ``si_valid`` the
stage's valid flag and three control registers, and ``so_ready`` 19
registers of the output stage, so each stream port
leaves the fabric's 424 ps and the rest of the cycle to wire and a few
gates.

``si_ready`` is high only while a strip is running and not all of its input
beats have been taken. Beats offered at other times are not taken.

Beat counts
~~~~~~~~~~~

With ``G = W / 4`` groups and the shell test of doc/spec.rst, a strip takes
these beats, in beat-row order and group order within a row, each state beat
of a shell step followed at once by its auxiliary beat.

============ ===================== ========================================================
Stream       Beat rows             Beats
============ ===================== ========================================================
State in     ``n = 0 .. N + 1``    ``G * (N + 2)`` state beats plus one auxiliary beat for
                                   each shell step among them
State out    ``n = 2 .. N + 3``    ``G * (N + 2)`` state beats plus one auxiliary beat for
                                   each shell step among them
============ ===================== ========================================================

============================= ========================================================
First and last rows           Content
============================= ========================================================
State in, rows 0 and 1        velocities of rows 0 and 1. Stress fields and material
                              indices are ignored
State in, rows N and N + 1    stresses of rows N - 2 and N - 1. Velocity fields are
                              ignored
State out, rows 2 and 3       velocity fields zero, stresses of rows 0 and 1
State out, rows N + 2, N + 3  velocities of rows N - 2 and N - 1, stress fields zero
============================= ========================================================

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``.

1. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata``, and holds all four until it sees ``reg_ack`` high.
2. The block performs the access in the core domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The master may raise the next request in
   the cycle after it sees ``reg_ack`` low.

With ``clk`` at its rated period, ``reg_ack`` rises at most four ``cfg_clk``
cycles after ``reg_req`` is first sampled high, and falls at the first edge
that samples ``reg_req`` low. For a request that is high in the first cycle
after the release of ``cfg_rst_n``, ``reg_ack`` rises at most five cycles after
the first edge that follows the release instead, or six if the reset cut a
transfer and ``cfg_rst_n`` was low at no rising edge of ``cfg_clk``.
``cfg_clk`` may stop while no transfer is under way. While ``clk`` is stopped,
a request waits without acknowledge and completes once ``clk`` runs.
``reg_ack`` is low while ``cfg_rst_n`` is low and in the cycle after its
release. A request that is high in the first cycle after either reset ends is
taken. A request raised while the core is in reset waits without acknowledge
and completes after the core reset ends. A core reset that arrives before the
core has taken a request lets the access happen after the reset, so a write
lands in the reset registers and a read returns a reset value. A request that
is not yet acknowledged when a core reset arrives is performed before the
reset, after it, or both, and its ``reg_ack`` may rise during the reset. A core
reset after ``reg_ack`` has risen does not repeat the access. A configuration
reset during a transfer drops it, and the access may or may not have happened.

Registers
~~~~~~~~~

All registers are in the core domain and reset with ``rst_n``. Addresses are
word addresses. Unlisted addresses read 0 and ignore writes. Bits outside the
listed fields read 0 and ignore writes.

========== ========== ====== ========== =============================================================
Address    Name       Access Reset      Fields
========== ========== ====== ========== =============================================================
``0x000``  ``ID``     R      0x4B464450 identification
``0x001``  ``CTRL``   W      0          bit 0 ``START``: start a strip. bit 1 ``CLEAR``: clear
                                        ``REFUSED``. Reads 0
``0x002``  ``STATUS`` R      0          bit 0 ``BUSY``: a strip runs. bit 1 ``REFUSED``: a write was
                                        refused since the last ``CLEAR``
``0x003``  ``WIDTH``  RW     1024       bits 10:0, strip width ``W`` in points
``0x004``  ``ROWS``   RW     8          bits 11:0, strip rows ``N``
``0x005``  ``SHELL``  RW     0          bits 5:0, shell width ``S`` in points
``0x006``  ``SCALE``  RW     0          scale shifts, 4 bits each: ``s_vx`` 3:0, ``s_vz`` 7:4,
                                        ``s_sxx`` 11:8, ``s_szz`` 15:12, ``s_sxz`` 19:16,
                                        ``s_rxx`` 23:20, ``s_rzz`` 27:24, ``s_rxz`` 31:28
``0x007``  ``TSTEP``  RW     0          bits 15:0, ``CM``
``0x400``  material   W      kept       entry ``m`` word ``w`` at ``0x400 + 4 m + w``
``0x800``  profiles   W      kept       entry ``k`` word ``w`` at ``0x800 + 2 k + w``
========== ========== ====== ========== =============================================================

A configuration is valid when ``W`` is a multiple of 4 from 4 to 1,024,
``N`` is from 1 to 4,095, ``S`` is a multiple of 4 from 0 to 32 and
``2 S <= W``. A shell deeper than the strip puts every row in the bottom
shell. ``START`` with an invalid configuration is refused.

Material word ``w`` holds coefficient ``2 w`` in bits 15:0 and ``2 w + 1`` in
bits 31:16, in the order ``M``, ``M2``, ``MU``, ``CR``, ``CP``, ``CS``, ``CQ``,
``B``. Words 0 to 2 are staged. A write of word 3 writes the entry from the
three staged words and itself, and invalidates the material cache. Profile
word 0 holds ``b`` (15:0) and ``a`` (31:16) at the integer point and word 1
the same at the half point. A write of word 1 writes the entry from the
staged word 0 and itself. One set of staged words serves each table, so word
3 of entry ``m`` takes the words 0 to 2 last accepted for any entry, and
profile word 1 the word 0 last accepted. Staged words are kept through a core
reset. Table areas read 0.

Meeting requests
~~~~~~~~~~~~~~~~

==================================================== ==================================================
Case                                                 Outcome
==================================================== ==================================================
Write of a table, ``WIDTH``, ``ROWS``,               refused: no effect, ``REFUSED`` set, acknowledged
``SHELL``, ``SCALE``, ``TSTEP`` or
``START`` while ``BUSY``
Material write against a cache refill                cannot meet: refills run only in a strip, and
                                                     writes are refused then
Register request raised while the core is in reset   held without acknowledge, completed after it
Request in the first cycle after a reset             taken
Output hold and issue hold in one cycle              output hold wins. Both release independently
Credit, padding and cache waits together             issue waits until every one has cleared, in any
                                                     order
``START`` and ``CLEAR`` in one write                 a refused ``START`` refuses the whole write and
                                                     sets ``REFUSED``, and an accepted one clears
                                                     ``REFUSED``
==================================================== ==================================================

Tile ports
----------

============== ====== ======= ======================================================
Port           Dir    Width   Function
============== ====== ======= ======================================================
``clk``        in     1       core clock
``rst_n``      in     1       synchronized core reset, low active, synchronous use
``tile_en``    in     1       entry clock gate enable
``pkt_valid``  in     1       high with half A of a packet
``pkt_data``   in     480     half A, then half B in the next enabled cycle
``bc_we``      in     1       broadcast write
``bc_addr``    in     5       broadcast register
``bc_data``    in     64      broadcast word
``res_valid``  out    1       high with half 0 of a result
``res_data``   out    144     half 0, then half 1 in the next enabled cycle
``scan_en``    in     1       scan shift enable
``test_mode``  in     1       test mode
``scan_in``    in     8       scan chain inputs
``scan_out``   out    8       scan chain outputs
============== ====== ======= ======================================================

An enabled cycle is a cycle in which ``tile_en`` is high or ``rst_n`` is
low. The tile counts only enabled cycles. A packet may start only 2 enabled
cycles after the start of an interior step and 4 after a shell step. Its
result half 0 appears ``TILE_LATENCY`` = 21 enabled cycles after half A, the
same for both kinds of step.

Packet
~~~~~~

Samples are 16-bit fields at bit ``16 k`` onwards. ``r`` is the stress row
and ``q`` the velocity row. Samples outside the strip are zero and images
above the surface are in place.

=========== =========== ===============================================================
Half, bits  Name        Content
=========== =========== ===============================================================
A 0         ``shell``   shell step
A 1         ``srow``    row ``r`` lies in the strip
A 2         ``vrow``    row ``q`` lies in the strip
A 3         ``surface`` ``r = 0``
A 4         ``bank``    beat row parity, selects the broadcast bank
A 5         ``xshell``  column in a side shell
A 6         ``xside``   0 left, 1 right
A 9:7       ``xslot``   group within the side shell
A 15:10     0
A 79:16                 ``vx[i-2..i+1][r]``
A 143:80                ``vz[i][r-2..r+1]``
A 207:144               ``vx[i][r-1..r+2]``
A 271:208               ``vz[i-1..i+2][r]``
A 367:272               ``sxx``, ``szz``, ``sxz``, ``rxx``, ``rzz``, ``rxz`` of ``(i, r)``
A 431:368               ``psi`` of ``Dxvx``, ``Dzvz``, ``Dzvx``, ``Dxvz`` of row ``r``
A 479:432   0
B 63:0                  ``sxx[i-1..i+2][q]``
B 127:64                ``sxz[i][q-2..q+1]``
B 191:128               ``sxz[i-2..i+1][q]``
B 239:192               ``szz[i][q-1..q+1]``
B 271:240               ``vx``, ``vz`` of ``(i, q)``
B 287:272   ``Bq``
B 351:288               ``psi`` of ``Dxsxx``, ``Dzsxz``, ``Dxsxz``, ``Dzszz`` of row ``q``
B 479:352               ``M``, ``M2``, ``MU``, ``CR``, ``CP``, ``CS``, ``CQ``, ``B`` of ``(i, r)``
=========== =========== ===============================================================

Result
~~~~~~

========== ======================================================================
Half, bits Content
========== ======================================================================
0 127:0    ``vx'``, ``vz'`` of row ``q``, then ``sxx'``, ``szz'``, ``sxz'``, ``rxx'``,
           ``rzz'``, ``rxz'`` of row ``r``
0 143:128  ``B`` of ``(i, r)``, passed through
1 63:0     new ``psi`` of the stress side of row ``r``
1 127:64   new ``psi`` of the velocity side of row ``q``
1 143:128  0
========== ======================================================================

Fields of a row outside the strip are zero. ``szz'`` and ``rzz'`` are zero
when ``surface`` is set. All ``psi`` are zero after an interior step.

Broadcast registers
~~~~~~~~~~~~~~~~~~~

``bc_we`` is driven separately for each tile, so an x profile word reaches
only the tiles of its lane.

============ ===================================================================
``bc_addr``  Register (64 bits)
============ ===================================================================
0 to 15      x profile of side ``addr[3]`` and slot ``addr[2:0]``:
             ``b`` 15:0 and ``a`` 31:16 at the integer point, ``b`` 47:32 and
             ``a`` 63:48 at the half point
16, 17       bank 0: z profile of row ``r``, z profile of row ``q``, same layout
18, 19       bank 1: the same
20           ``SCALE`` in 31:0, ``CM`` in 47:32
============ ===================================================================

A side shell column of lane ``l`` in group ``g`` has slot ``g`` in the left
shell and ``g - (G - S / 4)`` in the right shell.
