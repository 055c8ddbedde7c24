Runs
====

Every run of the flow that decided something, in order. Timing is at the slow
corner for setup and the fast corner for hold, with placement parasitics or
global routes as the stage gives them. Figures that involve the SRAMs rest on
their typical-only views and are estimates. Hold has no figure before the
clock tree, overflow none before global routing and DRC none before detailed
routing. The record of each run is in the file named in the last column.

============================== =================== ======== ========= ======== ======== ==== =================== ==================
Run                            Stage reached       WNS ps   TNS ps    Hold ps  Overflow DRC  Area                Record
============================== =================== ======== ========= ======== ======== ==== =================== ==================
tile, first RTL                detailed placement  0        0         n/a      n/a      n/a  60,265 cells, 66.0% placement.rst
tile, gated pipeline           detailed placement  0        0         n/a      n/a      n/a  52,327 cells, 64.1% placement.rst
top, first RTL                 global placement    -1,396   -141,900  n/a      n/a      n/a  144,704 at synth    placement.rst
tile, first tree               clock tree          -10.7    -62.6     +7.7     n/a      n/a  8,127 hold buffers  clock_tree.rst
tile, one gate level           clock tree          n/a      n/a       n/a      n/a      n/a  DPL-0036, stopped   clock_tree.rst
tile, chains by leaf           global route        -18.4    -145.0    +2.5     21,749   n/a  4,699 hold buffers  routing.rst
top, second RTL                detailed placement  -1,001   -144,400  n/a      n/a      n/a  106,692 cells,58.4% placement.rst
top, reset at centre           detailed placement  -352     -137,600  n/a      n/a      n/a  106,685 cells,58.4% placement.rst
tile, density 0.62             global route        -24.5    -176.9    -0.5     11,191   n/a  4,464 hold buffers  routing.rst
tile, partial keep-outs        global route        -1.1     -1.4      +8.8     0        n/a  4,455 hold buffers  routing.rst
top, output register           detailed placement  -56.3    -437.8    n/a      n/a      n/a  108,090 cells,58.5% placement.rst
top, first tree                clock tree          n/a      n/a       n/a      n/a      n/a  stopped in repair   clock_tree.rst
top, builder's tree            clock tree          -418.4   -35,108   -434.6   n/a      n/a  26,286 hold buffers clock_tree.rst
tile, routed (signoff)         GDS, sign-off       -6.5     -12.2     +1.0     0        0    59,257 cells, 69.6% signoff.rst
top, gates flattened           clock tree          -418.4   -6,062    -77.2    n/a      n/a  20,794 hold buffers clock_tree.rst
top, same                      global route        n/a      n/a       n/a      n/a      n/a  stopped, 70 min     clock_tree.rst
tile, ECO (signoff)            GDS, sign-off       +6.7     0         +1.0     0        0    9 threshold swaps   eco.rst
top, pin wires kept            clock tree          n/a      n/a       n/a      n/a      n/a  DPL-0033, stopped   clock_tree.rst
top, trunk at the spine        clock tree          -332.7   -4,875    -79.1    n/a      n/a  19,723 hold buffers clock_tree.rst
top, SRAM pairs split          resize              -259.1   -3,480    n/a      n/a      n/a  stopped, x stores   placement.rst
top, spine band free           detailed placement  -125.9   -108,765  n/a      n/a      n/a  118,373 cells,59.0% placement.rst
top, same                      clock tree          -372.8   -337,307  -85.2    n/a      n/a  15,927 hold buffers clock_tree.rst
top, same                      global route        -270.7   n/a       n/a      0        n/a  stopped in hold fix routing.rst
top, DR-24 (trial folder)      detailed placement  -156.5   -50,578   n/a      n/a      n/a  121,086 cells,59.3% placement.rst
top, output stage east         detailed placement  -32.3    -39       n/a      n/a      n/a  131,452 cells,59.8% placement.rst
top, same                      clock tree          -37.9    -94       -99.8    n/a      n/a  17,124 hold buffers clock_tree.rst
top, same                      global route        n/a      n/a       n/a      16,063   n/a  stopped, overflow   routing.rst
top, stage with ring entries   detailed placement  -32.3    -39       n/a      8,619 q  n/a  127,996 cells,59.6% placement.rst
top, same, spread 95 um        detailed placement  -32.3    -39       n/a      24,910 q n/a  126,234 cells,59.5% placement.rst
top, designed tree (trial)     clock tree          -124.7   -25,940   -32.9    n/a      n/a  13,825 hold buffers clock_tree.rst
top, scan by port (trial)      resize              -241.2   n/a       n/a      n/a      n/a  15,817 repair bufs  scan_stitch.rst
tile, designed leaves (trial)  clock tree          -8.4     -47.8     +4.5     n/a      n/a  4,411 hold buffers  clock_tree.rst
top, east output stage (trial) resize              +0.2     0         n/a      1,218 q  n/a  held at the pins    placement.rst
top, designed tree             detailed placement  -87.2    -1,787    n/a      1,587 q  n/a  121,192 cells,59.2% placement.rst
top, same                      clock tree          -111.7   -3,435    +0.1     n/a      n/a  6,954 hold buffers  clock_tree.rst
top, same                      global route        -209.1   -30,034   n/a      0        n/a  stopped in repair   routing.rst
top, output stage at the pins  detailed placement  +1.8     0         n/a      n/a      n/a  120,720 cells,59.3% placement.rst
top, same                      clock tree          -49.1    -244      -1.7     n/a      n/a  6,412 hold buffers  clock_tree.rst
tile, new leaves               ECO                 +3.4     0         +3.8     0        27   stopped, shorts     eco.rst
tile, slew margin at groute    GDS                 +5.3     0         +5.2     0        0    13 threshold swaps  eco.rst
top, RTL of 82ef91c            detailed placement  -0.3     -0.5      n/a      n/a      n/a  120,872 cells,59.3% clock_tree.rst
top, same (trial folder)       clock tree          -57.4    -421      -8.1     n/a      n/a  6,532 hold buffers  clock_tree.rst
top, same (trial folder)       global route        -118.5   -1,192    -52.1    0        n/a  46 min, 6 threads   clock_tree.rst
top, clocks on M6-M7 (trial)   global route        -97.5    -11,750   -44.3    0        n/a  same tree           clock_tree.rst
top, RTL of 82ef91c            global route        -124.6   -2,144    -47.1    0        n/a  2,618 s, 8 threads  clock_tree.rst
top, same                      detailed route      n/a      n/a       n/a      0        n/a  0 viol., lost       routing.rst
top, 82ef91c, new machine      detailed placement  -8.1     -16       n/a      n/a      n/a  120,729 cells,59.3% clock_tree.rst
top, same                      clock tree          -40.2    -476      -9.2     n/a      n/a  6,400 hold buffers  clock_tree.rst
top, same                      global route        -108.8   -1,426    -30.0    0        n/a  1,510 s, 8 threads  clock_tree.rst
top, same                      detailed route      n/a      n/a       n/a      0        n/a  0 router viol.      eco.rst
top, same                      ECO                 -100.2   -1,070    +1.4     0        n/a  stopped, DRT-1231   eco.rst
top, same, full ECO route      ECO                 -100.2   -1,070    +1.4     0        n/a  stopped, no guides  eco.rst
top, same, guides (b0b7d0d)    GDS, sign-off       -100.6   -825      -7.0     0        0    1 short into a tile signoff.rst
top, same, tile master         GDS, sign-off       -104.7   -958      -6.1     0        0    LEF obstructions    signoff.rst
============================== =================== ======== ========= ======== ======== ==== =================== ==================

The clock-tree figures are those of the ``cts`` stage's report after repair.
Runs marked stopped ended without a report: the tile's one-gate-level tree
failed legalization after 9,159 hold buffers, the top's second global route
was stopped after 70 minutes of overflow iterations, and the tree with the
pin wires kept stopped in its placement check after 19,819 hold buffers.
The top's first tree was stopped in repair at -1,143 ps after 28,043 chain
buffers, and the tile with partial keep-outs had 52,582 cells placed.
The last top run's global-route stage was stopped in hold repair, and its
WNS is that after setup repair on global routes. The overflow is the total of
the first global route of the stage, before
its rounds of overflow repair, which were stopped because they did not
converge (``runs/routing.rst``), except for the last top run, whose first
global route left none.
The overflow marked q is that of a quick global route of the placed
database, two congestion rounds without a clock tree
(``scripts/congestion.tcl``), which read 2,067 for the DR-24 trial and
25,513 for the placement with the output stage; for this session's build
and for the trial that holds the output stage at its pins it was read on
the resize databases, 1,587 and 1,218.
