# die
# The core stands 0.54 um inside the die at both levels, so that the outer rails and the straps
# that end on them stay inside the die.
set die_aspect 1.3
set core_margin 0.54

# spine between the tile rows
set spine_height 100.0

# macro ends, five columns of three at each end
set macro_columns 5
set end_edge_margin 4.0
set end_width 135.0

# tile rows
set tile_channel 12.0
set tile_utilization 0.58
