Kielce-FDP propagator slice
===========================

Kielce-FDP advances a two-dimensional viscoelastic wavefield by one time step
while a strip of grid points streams through it. The strip is up to 1,024
points wide and any number of rows deep. Each point carries eight 16-bit
fields, and the block returns every field of every point once, updated by one
time step. The chip carries eight such slices, one per shot.

The block is hardened in ASAP7 at 1.06 GHz (943 ps) as two levels. The update
tile ``kfdp_tile`` is hardened once and placed eight times. The top
``kfdp_top`` holds the two feeders, the coefficient unit, the stall
controller, the register port, the 30 SRAM macros and the eight tiles.

Numerics
--------

Fields and grid
~~~~~~~~~~~~~~~

A point ``(i, j)`` is column ``i`` and row ``j`` of the strip. Row 0 is the
free surface and rows grow downwards. The grid is staggered. The fields of one
point sit at these positions.

======== ============== ==========================================
Field    Position       Meaning
======== ============== ==========================================
``vx``   (i+1/2, j)     horizontal particle velocity
``vz``   (i, j+1/2)     vertical particle velocity
``sxx``  (i, j)         normal stress
``szz``  (i, j)         normal stress
``sxz``  (i+1/2, j+1/2) shear stress
``rxx``  (i, j)         memory variable of ``sxx``
``rzz``  (i, j)         memory variable of ``szz``
``rxz``  (i+1/2, j+1/2) memory variable of ``sxz``
======== ============== ==========================================

Every field is a 16-bit two's complement number. Each field ``f`` has a scale
shift ``s_f`` from the ``SCALE`` register, which sets how many fraction bits
an update keeps before it rounds.

Differences
~~~~~~~~~~~

All spatial differences are fourth order and are formed by shifts and adds,
with the factor 1/24, the time step and the grid step folded into the
coefficients::

    D(a, b, c, d) = 27 * (c - b) - (d - a)

where ``a, b, c, d`` are four consecutive samples along the difference
direction. ``D`` is exact and fits 23 bits. The eight differences of a point
step are these, with ``r`` the stress row and ``q`` the velocity row of the
step.

=========== ==================================================== ===============
Difference  Samples ``a, b, c, d``                               Profile point
=========== ==================================================== ===============
``Dxvx``    ``vx[i-2..i+1][r]``                                  x integer
``Dzvz``    ``vz[i][r-2..r+1]``                                  z integer, row r
``Dzvx``    ``vx[i][r-1..r+2]``                                  z half, row r
``Dxvz``    ``vz[i-1..i+2][r]``                                  x half
``Dxsxx``   ``sxx[i-1..i+2][q]``                                 x half
``Dzsxz``   ``sxz[i][q-2..q+1]``                                 z integer, row q
``Dxsxz``   ``sxz[i-2..i+1][q]``                                 x integer
``Dzszz``   ``szz[i][q-1..q+2]``                                 z half, row q
=========== ==================================================== ===============

The first four read old velocities. The last four read new stresses, and
``szz[i][q+2]`` is the value that the same step has just computed for row
``r = q + 2``.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Every stored value is formed from an exact sum ``x`` and rounded once, half
up, then saturated::

    rnd(x, s) = floor((x + 2^(s-1)) / 2^s)     for s >= 1
    rnd(x, 0) = x
    sat(x)    = min(max(x, -32768), 32767)

Coefficients are 16-bit two's complement. Products are exact.

CPML recursions
~~~~~~~~~~~~~~~

In a shell step each of the eight differences ``D`` carries an auxiliary
variable ``psi``, which is stored as a 16-bit field with the state::

    psi' = sat(rnd(bp * psi + ap * D, 15))
    D'   = D + psi'

``bp`` and ``ap`` are the profile values of the difference's direction and
profile point (integer or half) from the table above. The x profile belongs
to the column and the z profile to the row (``r`` or ``q``). A direction
outside its absorbing shell has ``bp = ap = 0``, so ``psi' = 0``. In an
interior step no ``psi`` is computed and ``D' = D``.

Point step
~~~~~~~~~~

A step is taken stress first. With ``D'`` from above::

    exx   = Dxvx'
    ezz   = Dzvz'
    exz   = Dzvx' + Dxvz'
    theta = exx + ezz

The stresses use the old memory variables, and the memory variables are then
advanced from the same strain rates::

    sxx' = sat(rnd((sxx << s_sxx) + M * theta - M2 * ezz + CM * rxx, s_sxx))
    szz' = sat(rnd((szz << s_szz) + M * theta - M2 * exx + CM * rzz, s_szz))
    sxz' = sat(rnd((sxz << s_sxz) + MU * exz + CM * rxz, s_sxz))
    rxx' = sat(rnd(CR * rxx + CP * theta - CS * ezz, s_rxx))
    rzz' = sat(rnd(CR * rzz + CP * theta - CS * exx, s_rzz))
    rxz' = sat(rnd(CR * rxz + CQ * exz, s_rxz))

The velocities of row ``q`` then use the new stresses::

    vx' = sat(rnd((vx << s_vx) + Bq * (Dxsxx' + Dzsxz'), s_vx))
    vz' = sat(rnd((vz << s_vz) + Bq * (Dxsxz' + Dzszz'), s_vz))

``M``, ``M2``, ``MU``, ``CR``, ``CP``, ``CS`` and ``CQ`` are the material
coefficients of point ``(i, r)``, ``Bq`` is the buoyancy of point ``(i, q)``,
and ``CM`` is the time-step constant from the ``TSTEP`` register.

An interior step takes 16 multiplies: 4 for the stresses, 7 for the memory
variables (``CP * theta`` is shared), 3 for the memory variables into the
stresses, and 2 for the velocities. A shell step adds 16 for the eight CPML
recursions, 32 in all.

Free surface
~~~~~~~~~~~~

Row 0 is traction free. In row 0, ``szz'`` and ``rzz'`` are stored as zero.
The fields above the surface are images of those below it.

=========== ============================== =======================
Field       Image rows                     Mirror axis
=========== ============================== =======================
``vx``      ``vx[-1] = vx[1]``,            row 0, even
            ``vx[-2] = vx[2]``
``vz``      ``vz[-1] = vz[0]``,            row -1/2, even
            ``vz[-2] = vz[1]``
``szz``     ``szz[-1] = -szz[1]``          row 0, odd
``sxz``     ``sxz[-1] = -sxz[0]``,         row -1/2, odd
            ``sxz[-2] = -sxz[1]``
=========== ============================== =======================

The vertical strain rate of row 0 is therefore formed from the imaged
velocities. A rigid motion (``vx`` or ``vz`` equal in every point) gives zero
strain rates at every point whose differences read no sample outside the
strip, row 0 included. Columns outside the strip and rows below it read as
zero.

An odd image of -32768 is +32767.

Shell
~~~~~

``SHELL`` sets one width ``S`` (a multiple of 4 points, at most 32) for the
left, right and bottom absorbing boundaries. A column ``c`` is in the side
shell if ``c < S`` or ``c >= W - S``. A row ``j`` is in the bottom shell if
``j >= N - S``. A step is a shell step when its column group holds a side
shell column or either of its rows (``r`` or ``q``) lies in the bottom shell
and in the strip.

The profile table has 256 entries ``k``. Each entry holds ``b`` and ``a`` at
the integer and at the half point. Column ``c`` uses entry ``S - 1 - c`` in
the left shell and ``c - (W - S)`` in the right shell. Row ``j`` uses entry
``j - (N - S)``. Outside the shell the profile is zero.

Stream
------

A beat carries four adjacent columns (lanes 0 to 3) of one column group ``g``.
A strip of width ``W`` has ``G = W / 4`` groups. When beat row ``n`` arrives,
the block updates the stresses and memory variables of row ``r = n - 2`` and
the velocities of row ``q = n - 4``. The stream carries velocities two rows
ahead of the other fields, so no local field waits in the line buffers.

============================= ======================================================= ==============
Beat                          Fields of each lane                                     Material index
============================= ======================================================= ==============
State in, beat row ``n``      ``vx``, ``vz`` of row ``n``, then ``sxx``, ``szz``,      row ``n - 2``
                              ``sxz``, ``rxx``, ``rzz``, ``rxz`` of row ``n - 2``
Auxiliary in                  ``psi`` of ``Dxvx``, ``Dzvz``, ``Dzvx``, ``Dxvz`` of      unused
                              row ``n - 2``, then of ``Dxsxx``, ``Dzsxz``, ``Dxsxz``,
                              ``Dzszz`` of row ``n - 3``
State out, beat row ``n``     ``vx``, ``vz`` of row ``n - 4``, then the six fields    none
                              of row ``n - 2``
Auxiliary out                 new ``psi`` of the stress side of row ``n - 2``, then   none
                              of the velocity side of row ``n - 4``
============================= ======================================================= ==============

An auxiliary beat follows the state beat of every shell step. The input
velocity-side ``psi`` of row ``n - 3`` is held for one row in the auxiliary
store and used by the step of beat row ``n + 1``.

A strip of ``N`` rows takes ``N + 2`` input beat rows (``n = 0`` to
``N + 1``) and gives ``N + 2`` output beat rows (``n = 2`` to ``N + 3``).
Input fields of rows outside the strip (the stresses in beat rows 0 and 1,
the velocities in beat rows ``N`` and ``N + 1``, and ``psi`` of such rows)
are ignored. Output fields of rows outside the strip are zero. The feeders
make beat rows ``N + 2`` and ``N + 3`` themselves, with zero velocities and
stresses, and the step of a beat row makes no output before row 2. Within a
beat row the groups come in order ``g = 0`` to ``G - 1``.

The input velocity-side ``psi`` of row ``N - 1`` would come with beat row
``N + 2``, which the stream does not carry, and is taken as zero.

Throughput
~~~~~~~~~~

An interior group takes one cycle and a shell group two. The pool of
``POOL_SIZE`` = 8 multipliers gives a tile a step every ``ceil(16/8) = 2``
cycles in the interior and every ``ceil(32/8) = 4`` in the shell, and the
eight tiles give 4 interior points a cycle. A shell step issues in the
second cycle of its group, so after the last group of a left shell both tiles
of the lane are still busy, which costs two cycles a row.
A group of row ``n + 1`` reads the returned stresses of the same group of
row ``n``, so a row starts only when at least ``TILE_LATENCY + 6`` cycles
(``TILE_LATENCY`` as in Tile ports of doc/interface.rst),
less ``G - 1``, have passed since the last issue of the previous row, and at
least 64 front cycles since that row started. Narrow strips are padded with
empty front cycles to meet this. A beat in which
more than one material index misses the cache costs one cycle for each
further miss, and a cycle for each entry next in turn that a beat in flight
still uses.

The throughput figure ``interior_points_per_cycle`` is measured on an
interior strip (``S = 0``) of width 1,024 with ``si_valid`` and ``so_ready``
held high. It is four times the number of state-out beats divided by the
cycles from the first state-out beat to the last.

Units
-----

============================ ======================== ======================================================
Unit                         Module                   Function
============================ ======================== ======================================================
Input buffer, west end       ``kfdp_feeder_input``    input skid buffer, material indices to the cache
West feeder                  ``kfdp_feeder``          lanes 0 and 1: windows, ghosts, packets
East feeder                  ``kfdp_feeder``          lanes 2 and 3 as above
Output buffer, east end      ``kfdp_feeder_output``   output skid buffer
Coefficient unit             ``kfdp_coef``            material cache and table, CPML profile table, broadcast
Stall controller             ``kfdp_stall``           hold decisions, tile credits, row padding
Register port                ``kfdp_regport``         bridge from ``cfg_clk``, configuration registers
Tile                         ``kfdp_tile``            differences, CPML, multiplier pool, rounding
============================ ======================== ======================================================

Lane ``l`` feeds tile column ``l``, that is the north tile ``l`` or the south
tile ``4 + l``. All four lanes handle one group in the same cycle, and the
group goes north or south by the parity of a running group count that carries
across rows. Each tile row has an issue credit that comes back 2 enabled tile
cycles after an interior step and 4 after a shell step. A credit wait stops
only packet issue. The tiles, result writes and the output run on.

Tile
~~~~

A packet holds everything that one point step reads. It is sent over two
cycles (halves A and B, ``pkt_valid`` high with half A). The tile returns the
step's results after a fixed latency, equal for interior and shell steps, in
two halves (``res_valid`` high with half 0). Results therefore come back in
issue order. Its formats are in doc/interface.rst.

The multiplier pool runs a static schedule. Each multiplier belongs to one of
four stages with a fixed offset from the packet, and serves a window of 2
cycles per interior step and 4 per shell step. Because every multiplier's
window starts at the same offset for both kinds of step, steps that are at
least one window apart can never book one multiplier twice.

============ ============= ===================================================================
Stage        Multipliers   Work
============ ============= ===================================================================
1            4             shell: the 15 CPML products that do not need a new stress, and
                           ``CM * rzz``. interior: 8 of the stress and memory products
2            2             shell: the 8 products that need ``D'``. interior: 4 more
3            1             shell: ``ap * Dzszz``, ``Bq * (Dxsxx' + Dzsxz')``, ``CR * rxx``,
                           ``CR * rzz``. interior: 2 more
4            1             the product for ``vz'``, and one product (interior) or three
                           (shell) that no later product needs
============ ============= ===================================================================

Per-row constants reach the tile over the broadcast bus into two banks. The
packet's row-parity bit selects the bank for every operation of the step.
The bank of beat row ``n`` is written before the first packet of row ``n`` and
after the last step of row ``n - 2`` has retired, which the row minimum
allows. Each broadcast register sits behind its own clock gate, enabled by
``bc_we`` and its address, so a hold at the tile's entry gate cannot lose a
broadcast word. Each tile keeps the x profile of the side shell columns of
its lane, 16 entries, loaded before the first packet of a strip.

Feeders
~~~~~~~

Each feeder handles two lanes. For every lane and group it keeps a carried
window of 240 bits in the line buffers: the old ``vx`` and ``vz`` of rows
``n - 4`` to ``n - 1``, and the new ``sxz`` of rows ``n - 6`` to ``n - 4``,
``szz`` of rows ``n - 5`` and ``n - 4``, ``sxx`` and buoyancy of row ``n - 4``.
The returned store holds the new ``sxx``, ``szz``, ``sxz`` and buoyancy of row
``n - 3``. With the input beat and the new ``szz`` that the tile makes, this is
every value that the step's differences read in its own column.

The x differences also read the old velocities of row ``n - 2`` and the new
``sxx`` and ``sxz`` of row ``n - 4`` of up to two columns on either side. Each
feeder keeps these for three consecutive groups, and the two feeders exchange
those of their edge lanes. A group's packet therefore leaves one group after
its window is read. Images above the surface, and zeros outside the strip, are
put in by the feeder from the row and column numbers, never from stale buffer
contents.

The carried window of a group is read from one side of a ping-pong pair and
written back, shifted by a row, to the other side two cycles later. The
windows of the first and the last group of a row, and the returned stresses
of the last group, are kept in registers and never written to a macro. With a
two-cycle write-back, the writes of the last two groups of a row would
otherwise meet the first reads of the next row.

Coefficient unit
~~~~~~~~~~~~~~~~

The material indices of a beat are looked up as the beat enters the input
skid buffer, in a cache of eight entries with four read ports. A miss
allocates the next entry in turn and reads the table, one refill a cycle. An
entry that a beat in flight still uses is never reallocated. The lookup
passes it over and tries the next entry in the following cycle. The refill engine and the table are never held by a stall. Every
table write invalidates the cache.

At the start of a strip the unit broadcasts the strip constants and the x
profile of every side shell column, lane by lane. For every beat row it reads
the z profile of rows ``n - 2`` and ``n - 4`` and broadcasts them into the
row's bank.

Stall controller
~~~~~~~~~~~~~~~~

The controller makes two decisions a cycle from registered conditions only.

============== ================================================ ==============================
Decision       Raised by                                        Holds
============== ================================================ ==============================
Output hold    output skid buffer filling                       tiles, result path, feeders,
                                                                SRAM enables
Issue hold     input beat missing, tile credit, row padding,    feeder front and packet issue
               material not yet in the cache, output hold
============== ================================================ ==============================

A condition in cycle ``t`` is loaded at edge ``t + 1`` into decision
registers that are replicated, one copy for each tile and each feeder. The
tile copy drives ``tile_en`` straight into the tile's entry clock gates, so no
tile register changes at edge ``t + 2``. ``tile_en`` is also low while no step
is in flight in any tile, so the tiles are gated when the stream is idle.

Skid buffers
~~~~~~~~~~~~

The input skid buffer holds five beats: a head register and a ring of four.
A beat taken at edge ``t`` waits in a port stage register and enters the
buffer at edge ``t + 1``. The stage is loaded in every cycle in which a beat
can arrive, so ``si_valid`` and ``si_data`` each drive one register, and the
head and ring load from the stage. The beat can be popped at edge ``t + 4``
at the earliest, because its material lookup, the registered ``mat_avail``
and the registered issue decision come first. At full rate three beats are
therefore in the buffer and one in the stage, and ``si_ready`` is registered,
so it needs one place more. ``si_ready`` is high in a cycle only if fewer
than five beats are held in the buffer and the stage together at its start.

The output skid buffer is a ring of four beats, written straight from the
lanes' result registers. ``out_hold_req`` is raised when the count after the
next edge reaches two, and the output hold stops the result path two edges
later, so two more cycles can push. A shell step followed one cycle later by
a step to the other tile row returns an auxiliary and a state beat in one
cycle, which happens after an issue hold. Such a cycle is never followed by
another, so the two cycles push at most three beats, and the ring needs four.
At full rate with ``so_ready`` high the count stays at one.

``so_data`` comes from one of two output registers behind the ring, chosen
by a pointer register. A full flag for each register tells whether it holds
a beat, and ``so_valid`` is the presented register's flag. The ring's oldest
beat goes to the presented register while that one is empty, and otherwise
to the other register whenever it is free. The pointer moves with each beat
taken, so a beat that waits in the other register is presented in the next
cycle.
The port multiplexer is selected by sixteen copies of the pointer, one for
each group of 32 ``so_data`` bits, which are placed beside their group's
pins at the east edge. A single pointer drove 512 selects through 0.66 ns
of buffers along the edge and missed setup at the port by 271.2 ps at SS
(``make signoff`` on commit 711c845). Each ``so_data`` bit therefore comes
from a register through one two-way multiplexer whose select is a register
of its own group. Each copy toggles from its own output, and the copies are
kept apart in synthesis, which would otherwise merge them into one register.
``so_ready`` reaches only the pointer, its sixteen copies and the two full
flags, and the registers load from registered state alone. An assertion
checks that the copies always equal the pointer. The pair adds one cycle from
result to port and two places of storage, and at full rate with ``so_ready``
high it takes a beat from the ring every cycle, so the count above is never
higher. ``so_valid`` and ``si_ready`` are gated by the ``rst_n`` port
itself, so they fall with its assertion without a path from the
synchronizer in the middle of the spine.

Memories
--------

Every macro is single ported. Each use keeps to one access a cycle, and every
SRAM wrapper asserts it.

=============================== ================== ====== ===================================================
Memory                          Macro              Count  Accesses a cycle
=============================== ================== ====== ===================================================
Line buffers, carried window    fakeram_256x128    16     one read on one side, one write on the other
Line buffers, returned stresses fakeram_256x128    8      one read and one queued write, banked by group parity
Auxiliary store                 fakeram_256x64     4      a read and a write in the two cycles of a shell group
Material table                  fakeram_256x128    1      one refill read, or a register-port write
CPML profiles                   fakeram_256x64     1      two z reads a row, x reads at strip start, writes
=============================== ================== ====== ===================================================

The returned store of a lane has two macros. Group ``g`` goes to macro
``g mod 2`` at address ``{n mod 2, g / 2}``. A tile result waits in a
one-entry queue when its macro is being read, and is written in the next
cycle, in which that macro is never read.

The fakeram Liberty views are typical only. The design budgets an SRAM
clock-to-output of 300 ps at the slow corner and registers read data before
any logic. Every timing figure that rests on these views is an estimate.

Clocks, resets and modes
------------------------

========== =========== ============= ============ =========================
Clock      Port        ``func``      ``shift``    Relation
========== =========== ============= ============ =========================
Core       ``clk``     943 ps        10 ns        
Register   ``cfg_clk`` 5 ns          10 ns        asynchronous to ``clk``
========== =========== ============= ============ =========================

Each clock has its own reset, ``rst_n`` and ``cfg_rst_n``, asserted
asynchronously and released through a two-stage synchronizer in its own
domain.

============================ ============================================================================
Reset                        Effect
============================ ============================================================================
``rst_n`` alone              pipeline emptied, strip ended, core registers to their reset values, cache
                             invalidated. ``si_ready`` and ``so_valid`` fall with the asynchronous
                             assertion. Table contents are kept. The register port holds a request
                             raised during the reset without acknowledge until the core is out of
                             reset.
``cfg_rst_n`` alone          bridge reset, ``reg_ack`` low. Core registers and a running strip are kept.
Both                         both of the above
============================ ============================================================================

While the synchronized core reset is asserted, every clock gate enable is
forced on and SRAM writes are off, so the synchronous resets reach registers
that a hold had gated. Datapath registers have no reset. Control registers
have a synchronous one, because ASAP7 scan flops have none.

``rst_n`` must be held low for at least 16 ``clk`` cycles and ``cfg_rst_n``
for at least 4 ``cfg_clk`` cycles. The first covers the synchronizer, the
enable stages and the deepest control pipeline of the tile. The second covers
the synchronizer and the bridge's handshake state.

In mode ``shift``, ``scan_en`` and ``test_mode`` are 1, every clock gate is
open and the SRAMs are disabled. Chains stay within one clock domain, and each
tile has its own chains on its own ports.

The flow stitches the top's own chains on ports 0 to 7 after global
placement. Chains 0 to 6 hold the ``clk`` flops in equal shares, the last
taking the remainder, and chain 7 holds the ``cfg_clk`` flops. Chains 8 to 15
run through the tiles as the RTL connects them. The test ports sit together
on the south edge below the east macros, so each chain starts at the flop
nearest its ``scan_in`` port and ends at the flop nearest its ``scan_out``
port. Within a chain the flops behind one clock gate are linked in a run of
their own and in order of position, so that a link leaves a gated branch
only where the chain moves on to the next one. In chains 0 to 6 the first
and last flops are behind different clock gates, and no chain starts or ends
on the first stage of a synchronizer. The tile's chains are stitched in
strips of the tile by x.

Floorplan and clocking
----------------------

The die is a rectangle of about 1.3:1. The tiles sit in two rows of four,
north and south of an east-west spine, and the south row is the north row
mirrored about x so that every tile's pins face the spine. The feeders lie at
the ends of the spine with the coefficient unit at the west end. Each end
holds 15 macros in five columns of three, pins facing the core. State-in pins
are on the west edge, state-out pins on the east edge, and the register port,
clocks, resets and test ports on the south edge.

Tiles route on M1 to M6 with their supply pins on M6. The top routes signals
on M1 to M7 and uses M8 and M9 for power alone.

The clock enters on the south edge. Every register of a tile is one clock
gate from the tile's clock pin. The entry gate, enabled by ``tile_en``, clocks
the registers that load in every enabled cycle. Each pipeline age and the
result registers have a gate of their own beside it, enabled by ``tile_en``
and that age's valid bit, and each broadcast register a gate enabled by its
write. A second gate level behind the entry gate would put those registers
one gate and one buffer tree later than the others (see
``runs/clock_tree.rst``).

The top's clock is distributed by a buffered H-tree of BUFx16f along the
spine's centre line. The trunk's first buffer stands at the spine's edge
above the clock pin, because the channel below has no rows, and its root at
the spine's centre. Three levels of equal branches end in eight taps, one
above each eighth of the die's width. Every clock gate of the top stands at
the tap above its registers, and a gate whose registers lie under several
taps is cloned once for each further tap, with the same enable. The
registers without a gate hang on one buffer at their tap. The tree builder
builds only the local trees below the gates and those buffers, with its own
balancing inside each tree and no delay buffers on the trunk, and each leaf
that is more than 50 ps earlier than the latest gets a chain of BUFx4 at its
input. The stream ports' registers at each edge lie under the end tap of
that edge.

The eight tiles' clock pins face the spine and hang on a small tree of their
own from the trunk's first buffer, one buffer for each column of tiles, one
for each pair of columns and one at the root. That branch leaves the trunk
before its root and is delayed by BUFx4 until the tiles' registers meet the
mean of the top's.

The fabric allows 600 ps of insertion and 100 ps of skew over the registers
of both levels. The budget below shares them out at SS and FF, the FF
figures being the SS ones scaled by the tile's ratio of 169 to 293 ps. The
estimate beside it is that of the designed tree's last trial on the placed
top of commit 711c845, with placement parasitics (``runs/clock_tree.rst``),
and the tile's figures are its routed insertion
(``build/kfdp_tile/clock_insertion.tcl``) and its spread on the routed tile
(``make signoff`` on commit 711c845). The tap-to-register segment is over
its share in the estimate, and the tile's spread of 70 ps over most of its
registers and 116 ps over all of them is over its share, so the tile's tree
must be rebuilt.

================================== ======= ======= ============ ==========================================
Segment                            SS ps   FF ps   Estimate SS  Basis
================================== ======= ======= ============ ==========================================
``clk`` port to the trunk's root   250     145     249          port driver, 173 um pin wire, two BUFx16f
Root to the taps                   180     105     181          three equal levels of BUFx16f
Tap to the top's registers         170     100     212 mean     gate or tap buffer and the local tree
Top registers' insertion           600     350     692 latest   sum of the three above
Trunk entry to the tile pins       130     75      130          three BUFx16f, delay only if tiles lead
Tile pin to tile registers         293     169     293          the tile's own tree
Skew, taps among themselves        20      12      23           equal branches, different loads
Skew, leaves below the taps        40      25      70           leaf chains to 50 ps, mean inside them
Skew, inside a tile                40      25      70 to 116    the tile's share
Skew over both levels              100     62                   sum of the three above
================================== ======= ======= ============ ==========================================

Tile boundary budgets
~~~~~~~~~~~~~~~~~~~~~

The tile's constraints count every port budget from the mean clock arrival
of its registers, and a cycle leaves 915 ps after the 28 ps setup
uncertainty. The budgets below are what the tile leaves outside its pins at
SS. The top's registers may be clocked up to 60 ps after the tile's, half
the skew target, and each budget carries that.

======================== ======== ===============================================================
Ports                    Budget   Outside the pin
======================== ======== ===============================================================
``pkt_*``, ``bc_*``      377 ps   clock to output of a feeder register (about 60 ps), up to
                                  250 ps of buffered spine wire, 60 ps of skew
``tile_en``, ``rst_n``   283 ps   clock to output of the copy beside the pin (DR-2), its
                                  inverter and pin wire (about 100 ps), 60 ps of skew, and the
                                  entry gate's clock, which runs about 90 ps ahead of the
                                  registers
``res_*``                377 ps   up to 250 ps of buffered spine wire to the feeders' result
                                  registers, their setup, 60 ps of skew
======================== ======== ===============================================================

Hold has no allowance at the pins (``-min 0``). The top repairs hold on the
paths into and out of the tiles against the tiles' Liberty views, which carry
one clock latency for each tile, so a miss at the boundary comes from the
skew between the tile's registers and the top's that the views do not show.
Flat timing on commit 711c845 read such a miss of 24.5 ps out of
``u_tile_2``, whose result register was clocked at 583 ps and the east
feeder's at 735 ps, and 35.1 ps of setup into ``u_tile_7/tile_en`` from a
stall copy placed 177 um from the pin. The clock budget above and the copy at
the pin close both.

Sizes and margins
-----------------

================================= ===================== ====================================================
Quantity                          Value                 Derivation
================================= ===================== ====================================================
Points a cycle, interior          4                     8 tiles over ``ceil(16/8)`` cycles a step
Tile packet                       2 x 480 bits          41 samples, 8 ``psi`` and 8 coefficients
Tile result                       2 x 144 bits          8 fields, buoyancy, 8 ``psi``
Carried window                    240 bits a lane       128 bits of velocities, 112 of new stresses
Line buffers                      24 x 256 x 128        16 carried (4 lanes x 2 sides x 2), 8 returned
Spine                             about 100 um          about 3,500 east-west nets on M2, M4 and M6
Row minimum                       64 cycles             tile latency and feeder round trip with margin
SRAM clock-to-output at SS        300 ps budget         typical 218 ps times 1.35 to 1.4
Stall to tile held                2 cycles              decision register at ``t + 1``, gate at ``t + 2``
Input skid buffer                 5 beats               3 at full rate, the staged beat, the registered ``si_ready``
Output skid buffer                4 beats               count of 1, then at most 3 beats in 2 cycles
================================= ===================== ====================================================

Outlines
~~~~~~~~

The tile's outline follows from its synthesized cell area at the 58%
utilization fixed at RTL freeze, and its shape from the top's aspect of 1.3.
The top is two SRAM ends of ``E`` = 135 um, four tiles of width ``w`` and
three channels of ``C`` = 12 um wide, and two tile rows of height ``h`` and
the spine of ``S`` = 100 um high. With the tile's core area ``A``::

    1.3 * (2 * h + S) = 2 * E + 4 * w + 3 * C
    w * h = A

flow/kfdp_tile/floorplan.tcl solves this for ``h`` and leaves the top's
core margins out. The 6,844.8 um2 of cells of the tile's synthesis give
``A`` = 11,801 um2 and ``h`` = 172.78 um. The height is rounded to whole row
pairs of 0.54 um and the width to 0.216 um, which holds both the site and
the M3 and M5 pin pitches. The tile is therefore 68.256 x 172.800 um,
11,795 um2 at 58.03% utilization (``make signoff`` on commit 711c845), and
its die-area goal holds it there.

An SRAM end holds five columns of three macros, 26.2 um apart from 4 um
inside the die edge, which leaves 9.48 um beside each 16.72 um macro for the
lanes' logic, so an end is 135 um wide. Two 256x128 macros of 84 um, 2.4 um
apart, fit in one tile row's height. The top's outline then follows from the
tile's, as flow/kfdp_top/floorplan.tcl and macros.tcl compute it.

============ ============ ===========================================================
Quantity     Value        Derivation
============ ============ ===========================================================
Width        580.176 um   2 x 135 + 4 x 68.256 + 3 x 12 + 2 x 0.54 = 580.104 um,
                          rounded up to 0.216 um
Height       447.120 um   2 x 172.8 + 100 + 2 x 0.54 = 446.68 um, rounded up to
                          row pairs
Area         259,408 um2  width times height, under the top's goal of 259,410 um2
Aspect       1.298        580.176 / 447.120
Tile step    80.208 um    68.256 + 12 um rounded down to 0.144 um, which keeps the
                          tile's pins on the top's tracks
Channels     11.952 um    80.208 - 68.256 um
Spine        100.44 um    447.12 - 2 x 172.8 - 2 x 0.54 um, with the height's rounding
SRAM ends    135.072 um   135 um rounded up to 0.144 um in the west, and the rest of
                          the width (136.224 um) in the east
============ ============ ===========================================================

IR-drop split
~~~~~~~~~~~~~

The specification allows a static drop of 3% per rail. A tile's cells draw
their current through the tile's own grid on M1 to M6 from its M6 straps,
which the top's M7 mesh feeds, so a tile cell sees the top's drop at the
straps plus the tile's own, and the limits of the two levels together must
stay within 3%. The routed tile read 0.19% at its workload power (``make signoff`` on
commit 711c845, tile layout of commit b962120), so the tile gets 0.5% and
the top 2.5%. Each level is checked against its own share. The tile's check
takes its M6 supply pins as ideal sources, and the top's takes ideal
sources at its bump sites, with each tile drawing the power of its own run.

Power grid
~~~~~~~~~~

The top is fed from a bump array over the whole die. The bump sites form a
grid of 23 columns 25.2 um apart and 19 rows 23.53 um apart, centred on the
die, and a bump takes every other site. The column decides the net, so each
net has a bump every 50.4 um along a row and every 47.07 um along a column,
110 for VDD and 108 for VSS, and the array is symmetric about both axes of
the die. VDD bumps come within 38.1 um of the west and east edges and
11.8 um of the south and north edges, and VSS bumps within 12.9 um and
35.3 um. A bump's pad is 16 um wide.

M8 and M9 carry power alone. Each is a mesh of 2 um straps, the widest that
the design rules allow, at 7.2 um for each net. The M9 pitch is a seventh of
the bump pitch along a row, so three straps of a bump's net lie under its
pad. Those pieces of strap are the top's VDD and VSS pins, and sign-off takes
a point every 4 um along each of them as a supply source. Below M8 the top
keeps the platform's rails and its M5 and M6 straps, with M7 straps of
0.544 um at 10.8 um, which feed each tile at its M6 supply pins. Each SRAM
has straps of its own on M5 to M7, which take the place of the core's over
the macro and a 2 um halo, and are joined to its M4 pins below and to the M8
mesh above.

The straps are sized from the current that each region draws at the
workload's power and 0.7 V, as the top's sign-off run counts it (``make
signoff`` on commit 711c845). That run adds the specification's 4 mW for a
256x128 macro and 2.5 mW for a 256x64 macro to the power that the macro's
Liberty view gives at the workload, and counts each tile with the power of
the tile's own run.

============================ ========= ======= =========== ==========
Region                       Power     Current Area        Density
============================ ========= ======= =========== ==========
Tile, each                   13.97 mW  20.0 mA 11,795 um2  1.7 A/mm2
Top's own cells              62.4 mW   89 mA   126,430 um2 0.70 A/mm2
256x128 line buffer          5.7 mW    8.2 mA  1,404 um2   5.8 A/mm2
Material table (256x128)     7.0 mW    10.0 mA 1,404 um2   7.1 A/mm2
256x64 auxiliary memory      4.2 mW    6.0 mA  702 um2     8.5 A/mm2
CPML profiles (256x64)       5.5 mW    7.8 mA  702 um2     11.2 A/mm2
Whole top                    340.6 mW  487 mA  259,408 um2 1.9 A/mm2
============================ ========= ======= =========== ==========

A strap that the layer above taps every ``L`` carries between two taps the
current ``I`` of the area that it serves, drawn evenly along it, and drops
``I * R / 8``, with ``R`` the resistance of the length ``L``. The mesh
spreads a bump's current ``Ib`` over a sheet of 0.401 ohm x 7.2 / 2.0 =
1.44 ohm a square for each net and direction, and drops about
``Ib * 1.44 / (2 pi) * ln(d / r)`` from the pad's half-width ``r`` = 8 um to
the farthest point of the net's bump cell, ``d`` = 34.5 um. A bump's cell is
50.4 x 47.07 um, so a bump carries 4.4 mA at the average density and 5.8 mA
in an SRAM end, where the macros and the feeders' cells draw 2.5 A/mm2.
Sheet and cut resistances are the PDK's as sign-off uses them.

======= =================== =============================================== =======
Layer   Straps of each net  Current and taps                                Drop
======= =================== =============================================== =======
M8, M9  2.0 um at 7.2 um    5.8 mA a bump in an SRAM end                    1.9 mV
M7      0.544 um at 10.8 um a tile's 20 mA over six straps, M8 every 7.2 um 0.09 mV
M6      0.288 um at 5.4 um  0.70 A/mm2, M7 every 10.8 um                    0.07 mV
M5      0.12 um at 5.4 um   0.70 A/mm2, M6 every 5.4 um                     0.05 mV
M1, M2  rails at 0.54 um    0.70 A/mm2, M5 every 5.4 um                     0.04 mV
SRAM M7 0.544 um at 5.4 um  10 mA over three straps, M8 every 7.2 um        0.19 mV
SRAM M6 0.288 um at 2.7 um  10 mA over 31 straps, M7 every 5.4 um           0.09 mV
SRAM M5 0.216 um at 2.7 um  10 mA over six straps, M6 every 2.7 um          0.04 mV
SRAM V4 two cuts a crossing 10 mA over 654 crossings of M4 pins and M5      0.09 mV
======= =================== =============================================== =======

From a bump in an SRAM end to the material table's pins these add up to
about 2.3 mV (0.33%), and to the CPML profiles' macro, which draws 7.8 mA
from half the height, to about 2.5 mV. Both macros lie at an end of the die,
where the mesh is fed from one side only. The analysis of the routed top with
this grid reads 4.06 mV (0.58%) at the CPML profiles' macro
(``runs/ir_drop.rst``), against the top's 17.5 mV (2.5%).

Note that M8 and M9 straps must stay at most 2 um wide and at least 1 um
apart, and that the V6 and V8 arrays need the cut pitches set in
``flow/kfdp_top/pdn.tcl``.
