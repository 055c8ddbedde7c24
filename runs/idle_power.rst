Idle power and throughput on the routed layout
==============================================

The idle-power check of ``make signoff`` on commit 711c845 read the power of
both levels' final netlists without parasitics, so the wire power beyond
the pin loads was left out. It gave 3.95% of the workload's standard-cell
power at TT (5.54% with the SRAMs). ``make idle-power`` now reads the
extraction of each level's sign-off run: the top's SPEF on the top and the
tile's SPEF on every ``kfdp_tile`` instance with ``read_spef -path``. The
same run also gives the throughput on the final netlists of both levels.

Inputs
------

Every figure below comes from the layout that ``make signoff`` judged on
commit 711c845, whose stages were built by the flow of commit 89c05f5.
Because a later build replaces build/kfdp_top, the inputs were copied out
of build/ first:

============================================== ===================================
File                                           SHA-256 (first 8 digits)
============================================== ===================================
build/kfdp_top/final.odb                       e3e6617c, as in the top's report.json
build/kfdp_top/final.v (same final stage)      34fc0dd0
build/kfdp_tile/final.v                        5f63b074
build/signoff/kfdp_top/parasitics/TT.spef      136f822e
build/signoff/kfdp_tile/parasitics/TT.spef     85ef3ed4
============================================== ===================================

The platform has one set of extraction rules (rcx_patterns.rules), and
signoff extracts once and writes the result under each corner's name. Its
SS.spef, TT.spef and FF.spef are identical files at both levels (same
SHA-256 and ``cmp``), so the TT name carries no typical-corner extraction
of its own. The cells are read from the TT 0.7 V 25 C Liberty files.

The bench, the RTL reference run and the SDC are those of commit d7f7ee0,
unchanged through commit e5d552a, with the scripts of this change. The SDC differs from commit 711c845's in
comments only. On RTL the workload and idle windows (2,982.6 to 5,395.8 ns
and 305.7 to 3,134.7 ns) are those of the bench figures in the top's
report.json on commit 711c845.

Command
-------

With ``COPY`` the folder of the copies::

    make idle-power TOP_NETLIST=$COPY/top_final.v TILE_NETLIST=$COPY/tile_final.v \
      TOP_SPEF=$COPY/top_TT.spef TILE_SPEF=$COPY/tile_TT.spef POWER_OUT=$COPY/run

Without those variables the target reads build/kfdp_top/final.v,
build/kfdp_tile/final.v and build/signoff/NAME/parasitics/TT.spef, so in
``make signoff`` it now runs after both levels' sign-off runs. The
gate-level build took 2,282 s at a peak of 7.5 GB on three threads, in an
earlier invocation on the same netlists, and the runs below reused it
(``gate build: unchanged``). Two runs of the command gave the same figures
in 1,521 s and 1,613 s, and the workload's OpenSTA session peaked at
8.0 GB.

Parasitics
----------

Both sessions printed::

    parasitic annotation: 850 unannotated drivers, 850 of them without loads, 0 with loads, 0 partially annotated

A driver without a load has no routed wire, so the extraction leaves it
out. A separate OpenSTA session on the same inputs listed the 850: 640
read-data bits of SRAMs in the feeders' lanes that nothing reads, 202
cells of the top whose outputs reach no pin (179 inverters, 18 buffers,
ten of them the ``wire*`` buffers of repair, and five gates), and one tie
cell in each tile. The script fails if any driver with a load is left without
parasitics, if a driver is only partly annotated, if a SPEF is missing or
empty, or if the annotation report cannot be read.

Results
-------

=============================================== ======================= ======================
Figure                                          Without parasitics      With the extraction
=============================================== ======================= ======================
Workload, standard cells                        289.8 mW                357.6 mW
Workload, switching power (all groups)          82.2 mW                 147.7 mW
Workload, SRAMs                                 89.6 mW                 89.6 mW
Idle, standard cells                            11.4 mW                 12.9 mW
Idle, SRAMs                                     9.6 mW                  9.6 mW
Idle over workload, standard cells              3.95%                   3.62%
Idle over workload, with the SRAMs              5.54%                   5.03%
Interior points a cycle, both final netlists    4.00                    4.00
=============================================== ======================= ======================

The first column is the idle-power step of ``make signoff`` on commit
711c845. It was not run again here. The wires add 67.8 mW to the
workload's standard cells, most of it switching power on the logic and the
clock tree. At idle only the clock tree switches, and its power rises by
1.6 mW. The workload gains 23% and the idle run 13%, so the ratio falls. The SRAM
figures come from the typical-only views and are the same in both runs, so
every figure with the SRAMs is an estimate.

Throughput
----------

Sign-off's gatesim check does not report the bench figures. In the top's
report.json on commit 711c845 it lists 24 items that pass and no figures.
Its logs (``gatesim/final/run.test=workload.*.log``) print
``FIGURE interior_points_per_cycle 4.00`` from all four starts, but its
build compiles the tiles from their RTL around the top's netlist, and the
tile's own gatesim compiles the top's RTL around the tile's netlist. Neither
runs both levels' netlists together.

The idle-power run simulates the top's and the tile's final netlists
together, and its workload run prints::

    workload: 2560 output beats match
    FIGURE interior_points_per_cycle 4.00
    FIGURE cycles 5796
    BENCH PASS

which is 4.00 interior points a cycle at ``POOL_SIZE`` 8, as on RTL. The
script fails if the figure is missing or differs from the RTL run, and the
bench fails a run below 4.00. The idle-power step of ``make signoff`` on
commit 711c845 printed the same figure.

Failing inputs
--------------

The same command with the top's SPEF cut before the ``*D_NET`` line of its
77,607th of 155,213 nets, a file that still parses, failed in the
workload's OpenSTA session after 350 s::

    parasitic annotation: 78058 unannotated drivers, 850 of them without loads, 77208 with loads, 399 partially annotated
    idle power: FAIL: power workload: the SPEF files leave 77208 drivers with loads unannotated and 399 partially annotated, see .../gate/power_workload.log
    make: *** [Makefile:521: idle-power] Error 1

Of the nets cut off, 198 run from a top cell to tile pins alone (net10687
to ``u_tile_7``, for example). The drivers without loads stayed at 850, so
those drivers were counted as loaded through the tile's netlist.
With ``TILE_SPEF`` naming a file that does not exist, or with ``TOP_SPEF``
empty, it stopped before any simulation with
``idle power: FAIL: tile SPEF missing or empty`` (``top SPEF`` for the
second) and make's exit code 2.

Not checked
-----------

* The gate-level runs are functional, without cell delays, so glitch power
  is left out.
* Only the bench's default start (seed 1) was simulated for power and
  throughput, and only ``POOL_SIZE`` 8 is built.
* No other corner's power was read, and neither peak nor dynamic current
  was computed.
* ``make idle-power`` with its default paths and the new order within
  ``make signoff`` were not run, because build/kfdp_top was being rebuilt.

Layout of commit 530c273
------------------------

``make idle-power POWER_THREADS=2`` with its default paths ran on commit
2c18cd4, on both levels' final netlists of the layouts of commit 530c273
and the TT SPEF of each level's sign-off run (the tile's of commit b0b7d0d,
the top's of commit 2c18cd4). The RTL and gate-level builds were found
unchanged from a run on commit 07545b7 that was stopped after its builds,
whose top netlist is the same file. It read 4.00 interior points a cycle on
the final netlists, as on RTL; a workload power of 460.0 mW (standard
cells 370.4 mW, macros 89.6 mW) and an idle power of 24.2 mW (standard
cells 14.6 mW), with 2,088,263 of 2,088,263 pins annotated and 889 drivers
without loads left out: 3.94% of the workload's standard-cell power at TT
(5.25% with the SRAM macros), against the limit of 15%.
