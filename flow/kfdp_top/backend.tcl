# clock tree
# LVT buffers, the flops' own flavour, with the widest at the root and at the entry gate
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root BUFx12_ASAP7_75t_L

# One BUFx4 with its short wire takes about 20 ps at the slow corner, the step of the leaf
# balancing. Below the taps the leaves spread from 542 to 677 ps on the placed top, so chains
# bring every leaf to within 50 ps of the latest.
set skew_buffer BUFx4_ASAP7_75t_L
set skew_step 20.0
set skew_slack 50.0

# repair
# A scan link inside one leaf has about 15 ps of hold slack at the fast corner (QN at 29 ps, SI
# hold at 5.5 ps, 8 ps of uncertainty), so a margin of 10 ps put 14,000 hold buffers on links
# that a few ps of leaf skew brought under it. A 4 ps margin leaves those links alone.
set hold_margin 4

# routing
set route_adjustment 0.25

# filler
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# scan ports in the functional mode
# The functional mode holds scan_en at 0, so the scan ports carry no data in it, and the level's
# limits time them in the shift mode alone. In the functional constraints their setup paths ran
# from the test pins to the chains' far first flip-flops, -416 ps after the clock tree, and drew
# repair, so the stages that repair leave their setup out. Hold stays, since the links' hold is
# the same in both modes. The final stage writes the constraints as read, so it keeps them whole.
if {![string match *final.odb $::env(STAGE_OUTPUT)]} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}
