# routing
set signal_layers M2-M7
set clock_layers M4-M7

# cells
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}

# placement
# The top's routability loop inflated cells for an hour without bringing the estimated overflow
# down, and its timing-driven loop spent two hours in two rounds of repair_design. The top
# therefore places for wire length, its timing is repaired in the next stage and its congestion
# is judged by global routing.
set place_density 0.60
set place_timing 0
set place_routability 0

# scan
# A chain's run of flops behind one clock gate is cut along x where it is wider than this.
set scan_bead_width 100.0
