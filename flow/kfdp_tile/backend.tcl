# clock tree
# LVT buffers, the flops' own flavour. BUFx16f at the root and on the H-tree levels, with BUFx12
# as the sink buffer, ends the entry gate's tree about 28 ps sooner than BUFx12 and BUFx8 did.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root BUFx16f_ASAP7_75t_L
set tree_options {-sink_clustering_buffer BUFx12_ASAP7_75t_L}

# leaf balancing
# Stage delays at the slow corner as the first round's chains measured them. BUFx3 is the faster
# stage of the two, so chains of both come within a few ps of any delay over 15 ps. The window
# is held well inside the tile's 40 ps because chains gain more than the wire-heavy entry tree at
# the fast corner, where the tile's share is 25 ps. A 34 ps window read 27.8 ps there.
set skew_buffer BUFx4_ASAP7_75t_L
set skew_step 23.0
set skew_short_buffer BUFx3_ASAP7_75t_L
set skew_short_step 15.0
set skew_slack 22.0
set skew_tolerance 2.0
set skew_rounds 3
set leaf_split_buffer BUFx8_ASAP7_75t_L

# repair
# Hold inside the tile reads a few ps worse in flat timing at the top than alone, so the tile
# keeps a margin.
set hold_margin 10

# routing
# M4 and M6 carried under a quarter of the demand of M3 and M5, so the derating is kept small.
set route_adjustment 0.15

# filler
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
