# routing
set signal_layers M2-M6
set clock_layers M4-M6

# cells
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}

# placement
set place_density 0.72
set place_routability 1
