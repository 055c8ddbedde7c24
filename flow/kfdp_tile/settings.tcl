# routing
set signal_layers M2-M6
set clock_layers M4-M6

# cells
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}

# placement
# The first routed tile overflowed vertically where the broadcast registers, their read
# multiplexers and the hold and balancing buffers of the tree met at 0.72, so the cells are
# spread close to the floorplan's utilization.
set place_density 0.62
set place_routability 1
