# routing
set signal_layers M2-M7
set clock_layers M4-M7

# cells
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}

# placement
# The top's routability loop inflated cells for an hour without bringing the estimated overflow
# down, so the top places for timing alone and its congestion is judged by global routing.
set place_density 0.60
set place_routability 0
