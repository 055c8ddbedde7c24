Pool size
=========

``POOL_SIZE`` is set to 8 in rtl/kfdp_pkg.sv. The statement of work, under
Size, plans 8 multipliers a tile and accepts 6 to 12. Its throughput target
is the interior rate that follows from the chosen size, ``8 / ceil(16/P)``
points a cycle, so the target of 4 points a cycle follows from the choice
of 8 and cannot be a reason for it. An earlier version of this record
argued that the target needs ``P`` = 8 or more, which had the dependence
the wrong way round. The choice rests on the stream rate and on the tile's
size.

Rates
-----

With ``P`` multipliers a tile takes ``ceil(16/P)`` cycles for an interior
step and ``ceil(32/P)`` for a shell step, and the eight tiles give the
rates below. The state streams carry one beat of four points a cycle, and a
shell group takes two beats, its state beat and its auxiliary beat, so the
streams cap the block at 4 points a cycle in the interior and 2 in the
shell.

===== ========== ================ ========== ================ =====================
``P`` Interior   Interior points  Shell      Shell points     Shell points a cycle
      cycles     a cycle          cycles     a cycle, tiles   at the stream's cap
===== ========== ================ ========== ================ =====================
6     3          2.67             6          1.33             1.33
7     3          2.67             5          1.60             1.60
8     2          4                4          2                2
9     2          4                4          2                2
10    2          4                4          2                2
11    2          4                3          2.67             2
12    2          4                3          2.67             2
===== ========== ================ ========== ================ =====================

At ``P`` = 8 the tiles take exactly what the streams deliver, in the
interior and in the shell, and every multiplier is busy in every cycle of
its window (16 products in 8 x 2 slots, 32 in 8 x 4). It is the smallest
pool at which the tiles keep up with the streams. Sizes 9 and 10 change
neither rate. Sizes 11 and 12 shorten the shell step to 3 cycles, but the
streams still take two beats for each shell group, so the shell rate stays
at 2. Sizes 6 and 7 lose a third of the interior rate, and leave 2 and 5 of
the 18 and 21 interior slots empty.

Cell counts
-----------

``make BUILD=/var/cache/kfdp-h-docs/b8 RTL_DIR=<copy of rtl/> synth-tile``
on commit 9301371, whose tile RTL is that of commit 711c845, synthesized the
tile in 283 s. Its counts equal those of the build that ``make signoff`` on
commit 711c845 found unchanged::

    kfdp_tile_multiplier$kfdp_tile.u_pool.g_multiplier[0].u_multiplier
         2156  267.543 cells
    kfdp_tile_pool$kfdp_tile.u_pool
        14703 1.88E+03 cells
    kfdp_tile_update$kfdp_tile.u_update
        15183 1.93E+03 cells
    kfdp_tile
        53272   6844.8 cells

================================== ======= ============ ==================
Module                             Cells   Area (um2)   Share of cells
================================== ======= ============ ==================
8 multipliers                      17,248  2,140.3      32.4%
pool, operand selection and CPML   14,703  1,881.1      27.6%
update sums                        15,183  1,928.8      28.5%
5 rounding units                   1,450   144.0        2.7%
broadcast registers                2,711   454.3        5.1%
tile top                           1,977   296.3        3.7%
total                              53,272  6,844.8      100%
================================== ======= ============ ==================

Sizes 6 and 7 could not be synthesized. The same command on copies of rtl/
with ``POOL_SIZE`` = 6 and = 7 (build folders b6 and b7) stopped at
elaboration within 10 s. The pool's schedule is written for 8, and its
guard raises ``$error`` ("the schedule is written for POOL_SIZE = 8"). A
``read_slang`` of the same copies in Yosys also reported 11 (``P`` = 6) and
6 (``P`` = 7) references to ``product[6]`` and ``product[7]`` out of range
in kfdp_tile_pool.sv and kfdp_tile_update.sv. A smaller pool needs a new
schedule with three-cycle windows, new age registers and new partial sums,
which was not written.

The counts for the other sizes are therefore estimates. Each multiplier is
taken at the 2,156 cells that synthesis gives it, and the rest of the tile
at its count at 8. This leaves out the change in operand selection (fewer
and wider multiplexers with about the same number of inputs) and in the
partial sums and age registers of a different window, which were not
estimated.

===== =================== ============== ========================== ===========
``P`` Tile cells          Against 8      Eight tiles' cells for one  Source
                                         interior point a cycle
===== =================== ============== ========================== ===========
6     about 48,960        -8.1%          about 146,900              estimate
7     about 51,116        -4.0%          about 153,300              estimate
8     53,272              0              106,544                    synthesis
9     about 55,428        +4.0%          about 110,900              estimate
10    about 57,584        +8.1%          about 115,200              estimate
11    about 59,740        +12.1%         about 119,500              estimate
12    about 61,896        +16.2%         about 123,800              estimate
===== =================== ============== ========================== ===========

Planned sizes
-------------

The limits of commit 9301371 carry the planned sizes for ``P`` = 8. The
size check allows 1.5 times the planned cell count, and counts cells with
buffers and ties aside.

============================== =========== =========== ============================================
Quantity                       Planned     Allowed     Measured
============================== =========== =========== ============================================
tile cells                     54,000      81,000      53,272 at synthesis (runs above), 49,894 as
                                                       sign-off counts them (``make signoff`` on
                                                       commit 711c845)
top cells                      100,000     150,000     102,313 at synthesis, 94,994 as sign-off
                                                       counts them (``make signoff`` on commit
                                                       711c845)
tile die area                  11,795 um2  goal        11,794.6 um2 (68.256 x 172.800 um)
top die area                   259,410 um2 goal        259,408.3 um2 (580.176 x 447.120 um)
============================== =========== =========== ============================================

The die areas are those of ``make signoff`` on commit 711c845, whose limits
carried neither goal. The tile's outline is derived in doc/spec.rst. At
``P`` = 8 the synthesized tile is 728 cells under its plan. Every larger
pool passes the planned 54,000 cells by the estimate above, and its cell
area, at about 267.5 um2 a multiplier, would no longer fit the 11,795 um2
outline at 58% utilization. The smaller pools would save at most 8% of a
tile for a third of the interior rate.

First synthesis
---------------

The first RTL of each level was synthesized before the pool size was
settled. These counts were recorded in commit 7375665, which does not name
the commit of the RTL behind them, and the tile's RTL has changed since, so
they do not compare with the counts above.

============================== ========= ================================================
Synthesis                      Cells     Flow
============================== ========= ================================================
``kfdp_tile``, first RTL       60,204    ORFS synthesis at the slow corner
``kfdp_tile``, gated pipeline  33,888    Yosys and ABC against the RVT slow corner
``kfdp_tile``, gated pipeline  38,739    ORFS synthesis at the slow corner, wrapped operators
``kfdp_top`` without tiles     144,704   ORFS synthesis at the slow corner (runs/placement.rst)
============================== ========= ================================================

Not checked
-----------

No schedule for another pool size exists, so no other size was simulated,
placed or timed, and the estimates above have not been compared with a
synthesis. Sign-off has not yet run against the limits of commit 9301371.
