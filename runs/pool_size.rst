Pool size and first cell counts
===============================

The first synthesis of each level was read before the pool size was set.
``POOL_SIZE`` is 8.

============================== ========= ================================================
Synthesis                      Cells     Source
============================== ========= ================================================
``kfdp_tile``, first RTL       60,204    ORFS synthesis at the slow corner, build/kfdp_tile
``kfdp_tile``, gated pipeline  33,888    Yosys and ABC against the RVT slow corner
``kfdp_tile``, gated pipeline  38,739    ORFS synthesis at the slow corner (wrapped operators)
``kfdp_top`` without tiles     144,600   ORFS synthesis at the slow corner, build/kfdp_top
============================== ========= ================================================

The statement of work plans 24,000 cells a tile and asks for the pool size
between 6 and 12 that comes nearest. The throughput target of 4 interior
points a cycle needs ``ceil(16/P) = 2``, so ``P`` must be 8 or more, and
every size from 9 to 12 adds multipliers without adding throughput. The pool
is therefore 8 at any cell count, and the tile was brought down instead. The
first RTL kept every pipeline register on the free-running tile clock with a
load multiplexer. Clocking each pipeline age from its own gate behind the
entry gate removed the multiplexers and took the tile from about 48,600 to
about 35,000 cells in the Yosys estimate.

The tile is still about 40% over the plan. The multipliers take about 12,200
cells (8 radix-4 Booth multipliers of 16 by 23 bits in carry-save form), the
x profile registers and their read multiplexer about 2,300, and the partial
sums that carry a product between the ages at which interior and shell steps
form it most of the rest.

The top is well over its plan of 20,000 cells and over the locked limit of
1.5 times 40,000. Its flip-flops sit mostly in the two stream skid buffers,
the packet registers with their half-B staging, the SRAM read registers, the
first and last group windows and the material cache's four read ports. This
is open in signoff/pending.
