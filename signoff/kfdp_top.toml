include = "signoff/kfdp_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/kfdp_top/synth.v"
odb = "build/kfdp_top/final.odb"
gds = "build/kfdp_top/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "kfdp_tile"
lef = "build/kfdp_tile/kfdp_tile.lef"
gds = "build/kfdp_tile/final.gds"
lib = { slow = "build/kfdp_tile/kfdp_tile_slow.lib", typical = "build/kfdp_tile/kfdp_tile_typical.lib", fast = "build/kfdp_tile/kfdp_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/kfdp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/kfdp_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# register port handshake
# The request and acknowledge are levels of a four-phase handshake, each taken through a
# two-stage synchroniser into the other clock's domain.
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_level", "u_regs.ack_level"]
reason = "four-phase request and acknowledge levels between cfg_clk and clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.q", "u_core_reset_sync.stage1"]
modes = ["func"]
reason = "core reset asserted asynchronously and released through its synchroniser in the clk domain"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.q", "u_cfg_reset_sync.stage1"]
modes = ["func"]
reason = "register port reset asserted asynchronously and released through its synchroniser in the cfg_clk domain"

# The request fields stay still from before req_level rises until the acknowledge has been seen,
# and the core loads them only on the synchronised request's rising edge. The read data is held
# by the core while ack_level is high and loaded on the synchronised acknowledge.
[[crossing]]
scheme = "qualified"
from = ["u_regport.req_we", "u_regport.req_wdata", "u_regport.req_addr"]
to = ["u_regs.access_we", "u_regs.access_wdata", "u_regs.access_addr"]
reason = "request fields held during the handshake and loaded on the synchronised req_level"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata"]
to = ["u_regport.reg_rdata"]
reason = "read data held while ack_level is high and loaded on the synchronised acknowledge"

# in func the scan ports carry chains through the tiles, whose ports are budgeted at 40% of the period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

# in shift the stream and register ports are held with the scan ports' budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Bump sites, one point every 4 um along each bump's 16 um pad on the M9 straps, as
# flow/kfdp_top/pdn.tcl writes them to build/kfdp_top/reports/bumps.txt.
[power]
sources.VDD = [["M9", 535.540, 2.531], ["M9", 535.540, 6.531], ["M9", 535.540, 10.531], ["M9", 535.540, 14.531], ["M9", 535.540, 18.531], ["M9", 535.540, 52.531], ["M9", 535.540, 56.531], ["M9", 535.540, 60.531], ["M9", 535.540, 64.531], ["M9", 535.540, 68.531], ["M9", 535.540, 102.531], ["M9", 535.540, 106.531], ["M9", 535.540, 110.531], ["M9", 535.540, 114.531], ["M9", 535.540, 118.531], ["M9", 535.540, 152.531], ["M9", 535.540, 156.531], ["M9", 535.540, 160.531], ["M9", 535.540, 164.531], ["M9", 535.540, 168.531], ["M9", 535.540, 202.531], ["M9", 535.540, 206.531], ["M9", 535.540, 210.531], ["M9", 535.540, 214.531], ["M9", 535.540, 218.531], ["M9", 535.540, 252.531], ["M9", 535.540, 256.531], ["M9", 535.540, 260.531], ["M9", 535.540, 264.531], ["M9", 535.540, 268.531], ["M9", 535.540, 302.531], ["M9", 535.540, 306.531], ["M9", 535.540, 310.531], ["M9", 535.540, 314.531], ["M9", 535.540, 318.531], ["M9", 535.540, 352.531], ["M9", 535.540, 356.531], ["M9", 535.540, 360.531], ["M9", 535.540, 364.531], ["M9", 535.540, 368.531], ["M9", 535.540, 402.531], ["M9", 535.540, 406.531], ["M9", 535.540, 410.531], ["M9", 535.540, 414.531], ["M9", 535.540, 418.531], ["M9", 485.540, 2.531], ["M9", 485.540, 6.531], ["M9", 485.540, 10.531], ["M9", 485.540, 14.531], ["M9", 485.540, 18.531], ["M9", 485.540, 52.531], ["M9", 485.540, 56.531], ["M9", 485.540, 60.531], ["M9", 485.540, 64.531], ["M9", 485.540, 68.531], ["M9", 485.540, 102.531], ["M9", 485.540, 106.531], ["M9", 485.540, 110.531], ["M9", 485.540, 114.531], ["M9", 485.540, 118.531], ["M9", 485.540, 152.531], ["M9", 485.540, 156.531], ["M9", 485.540, 160.531], ["M9", 485.540, 164.531], ["M9", 485.540, 168.531], ["M9", 485.540, 202.531], ["M9", 485.540, 206.531], ["M9", 485.540, 210.531], ["M9", 485.540, 214.531], ["M9", 485.540, 218.531], ["M9", 485.540, 252.531], ["M9", 485.540, 256.531], ["M9", 485.540, 260.531], ["M9", 485.540, 264.531], ["M9", 485.540, 268.531], ["M9", 485.540, 302.531], ["M9", 485.540, 306.531], ["M9", 485.540, 310.531], ["M9", 485.540, 314.531], ["M9", 485.540, 318.531], ["M9", 485.540, 352.531], ["M9", 485.540, 356.531], ["M9", 485.540, 360.531], ["M9", 485.540, 364.531], ["M9", 485.540, 368.531], ["M9", 485.540, 402.531], ["M9", 485.540, 406.531], ["M9", 485.540, 410.531], ["M9", 485.540, 414.531], ["M9", 485.540, 418.531], ["M9", 435.540, 2.531], ["M9", 435.540, 6.531], ["M9", 435.540, 10.531], ["M9", 435.540, 14.531], ["M9", 435.540, 18.531], ["M9", 435.540, 52.531], ["M9", 435.540, 56.531], ["M9", 435.540, 60.531], ["M9", 435.540, 64.531], ["M9", 435.540, 68.531], ["M9", 435.540, 102.531], ["M9", 435.540, 106.531], ["M9", 435.540, 110.531], ["M9", 435.540, 114.531], ["M9", 435.540, 118.531], ["M9", 435.540, 152.531], ["M9", 435.540, 156.531], ["M9", 435.540, 160.531], ["M9", 435.540, 164.531], ["M9", 435.540, 168.531], ["M9", 435.540, 202.531], ["M9", 435.540, 206.531], ["M9", 435.540, 210.531], ["M9", 435.540, 214.531], ["M9", 435.540, 218.531], ["M9", 435.540, 252.531], ["M9", 435.540, 256.531], ["M9", 435.540, 260.531], ["M9", 435.540, 264.531], ["M9", 435.540, 268.531], ["M9", 435.540, 302.531], ["M9", 435.540, 306.531], ["M9", 435.540, 310.531], ["M9", 435.540, 314.531], ["M9", 435.540, 318.531], ["M9", 435.540, 352.531], ["M9", 435.540, 356.531], ["M9", 435.540, 360.531], ["M9", 435.540, 364.531], ["M9", 435.540, 368.531], ["M9", 435.540, 402.531], ["M9", 435.540, 406.531], ["M9", 435.540, 410.531], ["M9", 435.540, 414.531], ["M9", 435.540, 418.531], ["M9", 385.540, 2.531], ["M9", 385.540, 6.531], ["M9", 385.540, 10.531], ["M9", 385.540, 14.531], ["M9", 385.540, 18.531], ["M9", 385.540, 52.531], ["M9", 385.540, 56.531], ["M9", 385.540, 60.531], ["M9", 385.540, 64.531], ["M9", 385.540, 68.531], ["M9", 385.540, 102.531], ["M9", 385.540, 106.531], ["M9", 385.540, 110.531], ["M9", 385.540, 114.531], ["M9", 385.540, 118.531], ["M9", 385.540, 152.531], ["M9", 385.540, 156.531], ["M9", 385.540, 160.531], ["M9", 385.540, 164.531], ["M9", 385.540, 168.531], ["M9", 385.540, 202.531], ["M9", 385.540, 206.531], ["M9", 385.540, 210.531], ["M9", 385.540, 214.531], ["M9", 385.540, 218.531], ["M9", 385.540, 252.531], ["M9", 385.540, 256.531], ["M9", 385.540, 260.531], ["M9", 385.540, 264.531], ["M9", 385.540, 268.531], ["M9", 385.540, 302.531], ["M9", 385.540, 306.531], ["M9", 385.540, 310.531], ["M9", 385.540, 314.531], ["M9", 385.540, 318.531], ["M9", 385.540, 352.531], ["M9", 385.540, 356.531], ["M9", 385.540, 360.531], ["M9", 385.540, 364.531], ["M9", 385.540, 368.531], ["M9", 385.540, 402.531], ["M9", 385.540, 406.531], ["M9", 385.540, 410.531], ["M9", 385.540, 414.531], ["M9", 385.540, 418.531], ["M9", 335.540, 2.531], ["M9", 335.540, 6.531], ["M9", 335.540, 10.531], ["M9", 335.540, 14.531], ["M9", 335.540, 18.531], ["M9", 335.540, 52.531], ["M9", 335.540, 56.531], ["M9", 335.540, 60.531], ["M9", 335.540, 64.531], ["M9", 335.540, 68.531], ["M9", 335.540, 102.531], ["M9", 335.540, 106.531], ["M9", 335.540, 110.531], ["M9", 335.540, 114.531], ["M9", 335.540, 118.531], ["M9", 335.540, 152.531], ["M9", 335.540, 156.531], ["M9", 335.540, 160.531], ["M9", 335.540, 164.531], ["M9", 335.540, 168.531], ["M9", 335.540, 202.531], ["M9", 335.540, 206.531], ["M9", 335.540, 210.531], ["M9", 335.540, 214.531], ["M9", 335.540, 218.531], ["M9", 335.540, 252.531], ["M9", 335.540, 256.531], ["M9", 335.540, 260.531], ["M9", 335.540, 264.531], ["M9", 335.540, 268.531], ["M9", 335.540, 302.531], ["M9", 335.540, 306.531], ["M9", 335.540, 310.531], ["M9", 335.540, 314.531], ["M9", 335.540, 318.531], ["M9", 335.540, 352.531], ["M9", 335.540, 356.531], ["M9", 335.540, 360.531], ["M9", 335.540, 364.531], ["M9", 335.540, 368.531], ["M9", 335.540, 402.531], ["M9", 335.540, 406.531], ["M9", 335.540, 410.531], ["M9", 335.540, 414.531], ["M9", 335.540, 418.531], ["M9", 285.540, 2.531], ["M9", 285.540, 6.531], ["M9", 285.540, 10.531], ["M9", 285.540, 14.531], ["M9", 285.540, 18.531], ["M9", 285.540, 52.531], ["M9", 285.540, 56.531], ["M9", 285.540, 60.531], ["M9", 285.540, 64.531], ["M9", 285.540, 68.531], ["M9", 285.540, 102.531], ["M9", 285.540, 106.531], ["M9", 285.540, 110.531], ["M9", 285.540, 114.531], ["M9", 285.540, 118.531], ["M9", 285.540, 152.531], ["M9", 285.540, 156.531], ["M9", 285.540, 160.531], ["M9", 285.540, 164.531], ["M9", 285.540, 168.531], ["M9", 285.540, 202.531], ["M9", 285.540, 206.531], ["M9", 285.540, 210.531], ["M9", 285.540, 214.531], ["M9", 285.540, 218.531], ["M9", 285.540, 252.531], ["M9", 285.540, 256.531], ["M9", 285.540, 260.531], ["M9", 285.540, 264.531], ["M9", 285.540, 268.531], ["M9", 285.540, 302.531], ["M9", 285.540, 306.531], ["M9", 285.540, 310.531], ["M9", 285.540, 314.531], ["M9", 285.540, 318.531], ["M9", 285.540, 352.531], ["M9", 285.540, 356.531], ["M9", 285.540, 360.531], ["M9", 285.540, 364.531], ["M9", 285.540, 368.531], ["M9", 285.540, 402.531], ["M9", 285.540, 406.531], ["M9", 285.540, 410.531], ["M9", 285.540, 414.531], ["M9", 285.540, 418.531], ["M9", 235.540, 2.531], ["M9", 235.540, 6.531], ["M9", 235.540, 10.531], ["M9", 235.540, 14.531], ["M9", 235.540, 18.531], ["M9", 235.540, 52.531], ["M9", 235.540, 56.531], ["M9", 235.540, 60.531], ["M9", 235.540, 64.531], ["M9", 235.540, 68.531], ["M9", 235.540, 102.531], ["M9", 235.540, 106.531], ["M9", 235.540, 110.531], ["M9", 235.540, 114.531], ["M9", 235.540, 118.531], ["M9", 235.540, 152.531], ["M9", 235.540, 156.531], ["M9", 235.540, 160.531], ["M9", 235.540, 164.531], ["M9", 235.540, 168.531], ["M9", 235.540, 202.531], ["M9", 235.540, 206.531], ["M9", 235.540, 210.531], ["M9", 235.540, 214.531], ["M9", 235.540, 218.531], ["M9", 235.540, 252.531], ["M9", 235.540, 256.531], ["M9", 235.540, 260.531], ["M9", 235.540, 264.531], ["M9", 235.540, 268.531], ["M9", 235.540, 302.531], ["M9", 235.540, 306.531], ["M9", 235.540, 310.531], ["M9", 235.540, 314.531], ["M9", 235.540, 318.531], ["M9", 235.540, 352.531], ["M9", 235.540, 356.531], ["M9", 235.540, 360.531], ["M9", 235.540, 364.531], ["M9", 235.540, 368.531], ["M9", 235.540, 402.531], ["M9", 235.540, 406.531], ["M9", 235.540, 410.531], ["M9", 235.540, 414.531], ["M9", 235.540, 418.531], ["M9", 185.540, 2.531], ["M9", 185.540, 6.531], ["M9", 185.540, 10.531], ["M9", 185.540, 14.531], ["M9", 185.540, 18.531], ["M9", 185.540, 52.531], ["M9", 185.540, 56.531], ["M9", 185.540, 60.531], ["M9", 185.540, 64.531], ["M9", 185.540, 68.531], ["M9", 185.540, 102.531], ["M9", 185.540, 106.531], ["M9", 185.540, 110.531], ["M9", 185.540, 114.531], ["M9", 185.540, 118.531], ["M9", 185.540, 152.531], ["M9", 185.540, 156.531], ["M9", 185.540, 160.531], ["M9", 185.540, 164.531], ["M9", 185.540, 168.531], ["M9", 185.540, 202.531], ["M9", 185.540, 206.531], ["M9", 185.540, 210.531], ["M9", 185.540, 214.531], ["M9", 185.540, 218.531], ["M9", 185.540, 252.531], ["M9", 185.540, 256.531], ["M9", 185.540, 260.531], ["M9", 185.540, 264.531], ["M9", 185.540, 268.531], ["M9", 185.540, 302.531], ["M9", 185.540, 306.531], ["M9", 185.540, 310.531], ["M9", 185.540, 314.531], ["M9", 185.540, 318.531], ["M9", 185.540, 352.531], ["M9", 185.540, 356.531], ["M9", 185.540, 360.531], ["M9", 185.540, 364.531], ["M9", 185.540, 368.531], ["M9", 185.540, 402.531], ["M9", 185.540, 406.531], ["M9", 185.540, 410.531], ["M9", 185.540, 414.531], ["M9", 185.540, 418.531], ["M9", 135.540, 2.531], ["M9", 135.540, 6.531], ["M9", 135.540, 10.531], ["M9", 135.540, 14.531], ["M9", 135.540, 18.531], ["M9", 135.540, 52.531], ["M9", 135.540, 56.531], ["M9", 135.540, 60.531], ["M9", 135.540, 64.531], ["M9", 135.540, 68.531], ["M9", 135.540, 102.531], ["M9", 135.540, 106.531], ["M9", 135.540, 110.531], ["M9", 135.540, 114.531], ["M9", 135.540, 118.531], ["M9", 135.540, 152.531], ["M9", 135.540, 156.531], ["M9", 135.540, 160.531], ["M9", 135.540, 164.531], ["M9", 135.540, 168.531], ["M9", 135.540, 202.531], ["M9", 135.540, 206.531], ["M9", 135.540, 210.531], ["M9", 135.540, 214.531], ["M9", 135.540, 218.531], ["M9", 135.540, 252.531], ["M9", 135.540, 256.531], ["M9", 135.540, 260.531], ["M9", 135.540, 264.531], ["M9", 135.540, 268.531], ["M9", 135.540, 302.531], ["M9", 135.540, 306.531], ["M9", 135.540, 310.531], ["M9", 135.540, 314.531], ["M9", 135.540, 318.531], ["M9", 135.540, 352.531], ["M9", 135.540, 356.531], ["M9", 135.540, 360.531], ["M9", 135.540, 364.531], ["M9", 135.540, 368.531], ["M9", 135.540, 402.531], ["M9", 135.540, 406.531], ["M9", 135.540, 410.531], ["M9", 135.540, 414.531], ["M9", 135.540, 418.531], ["M9", 85.540, 2.531], ["M9", 85.540, 6.531], ["M9", 85.540, 10.531], ["M9", 85.540, 14.531], ["M9", 85.540, 18.531], ["M9", 85.540, 52.531], ["M9", 85.540, 56.531], ["M9", 85.540, 60.531], ["M9", 85.540, 64.531], ["M9", 85.540, 68.531], ["M9", 85.540, 102.531], ["M9", 85.540, 106.531], ["M9", 85.540, 110.531], ["M9", 85.540, 114.531], ["M9", 85.540, 118.531], ["M9", 85.540, 152.531], ["M9", 85.540, 156.531], ["M9", 85.540, 160.531], ["M9", 85.540, 164.531], ["M9", 85.540, 168.531], ["M9", 85.540, 202.531], ["M9", 85.540, 206.531], ["M9", 85.540, 210.531], ["M9", 85.540, 214.531], ["M9", 85.540, 218.531], ["M9", 85.540, 252.531], ["M9", 85.540, 256.531], ["M9", 85.540, 260.531], ["M9", 85.540, 264.531], ["M9", 85.540, 268.531], ["M9", 85.540, 302.531], ["M9", 85.540, 306.531], ["M9", 85.540, 310.531], ["M9", 85.540, 314.531], ["M9", 85.540, 318.531], ["M9", 85.540, 352.531], ["M9", 85.540, 356.531], ["M9", 85.540, 360.531], ["M9", 85.540, 364.531], ["M9", 85.540, 368.531], ["M9", 85.540, 402.531], ["M9", 85.540, 406.531], ["M9", 85.540, 410.531], ["M9", 85.540, 414.531], ["M9", 85.540, 418.531], ["M9", 35.540, 2.531], ["M9", 35.540, 6.531], ["M9", 35.540, 10.531], ["M9", 35.540, 14.531], ["M9", 35.540, 18.531], ["M9", 35.540, 52.531], ["M9", 35.540, 56.531], ["M9", 35.540, 60.531], ["M9", 35.540, 64.531], ["M9", 35.540, 68.531], ["M9", 35.540, 102.531], ["M9", 35.540, 106.531], ["M9", 35.540, 110.531], ["M9", 35.540, 114.531], ["M9", 35.540, 118.531], ["M9", 35.540, 152.531], ["M9", 35.540, 156.531], ["M9", 35.540, 160.531], ["M9", 35.540, 164.531], ["M9", 35.540, 168.531], ["M9", 35.540, 202.531], ["M9", 35.540, 206.531], ["M9", 35.540, 210.531], ["M9", 35.540, 214.531], ["M9", 35.540, 218.531], ["M9", 35.540, 252.531], ["M9", 35.540, 256.531], ["M9", 35.540, 260.531], ["M9", 35.540, 264.531], ["M9", 35.540, 268.531], ["M9", 35.540, 302.531], ["M9", 35.540, 306.531], ["M9", 35.540, 310.531], ["M9", 35.540, 314.531], ["M9", 35.540, 318.531], ["M9", 35.540, 352.531], ["M9", 35.540, 356.531], ["M9", 35.540, 360.531], ["M9", 35.540, 364.531], ["M9", 35.540, 368.531], ["M9", 35.540, 402.531], ["M9", 35.540, 406.531], ["M9", 35.540, 410.531], ["M9", 35.540, 414.531], ["M9", 35.540, 418.531]]
sources.VSS = [["M9", 560.540, 27.531], ["M9", 560.540, 31.531], ["M9", 560.540, 35.531], ["M9", 560.540, 39.531], ["M9", 560.540, 43.531], ["M9", 560.540, 77.531], ["M9", 560.540, 81.531], ["M9", 560.540, 85.531], ["M9", 560.540, 89.531], ["M9", 560.540, 93.531], ["M9", 560.540, 127.531], ["M9", 560.540, 131.531], ["M9", 560.540, 135.531], ["M9", 560.540, 139.531], ["M9", 560.540, 143.531], ["M9", 560.540, 177.531], ["M9", 560.540, 181.531], ["M9", 560.540, 185.531], ["M9", 560.540, 189.531], ["M9", 560.540, 193.531], ["M9", 560.540, 227.531], ["M9", 560.540, 231.531], ["M9", 560.540, 235.531], ["M9", 560.540, 239.531], ["M9", 560.540, 243.531], ["M9", 560.540, 277.531], ["M9", 560.540, 281.531], ["M9", 560.540, 285.531], ["M9", 560.540, 289.531], ["M9", 560.540, 293.531], ["M9", 560.540, 327.531], ["M9", 560.540, 331.531], ["M9", 560.540, 335.531], ["M9", 560.540, 339.531], ["M9", 560.540, 343.531], ["M9", 560.540, 377.531], ["M9", 560.540, 381.531], ["M9", 560.540, 385.531], ["M9", 560.540, 389.531], ["M9", 560.540, 393.531], ["M9", 560.540, 427.531], ["M9", 560.540, 431.531], ["M9", 560.540, 435.531], ["M9", 560.540, 439.531], ["M9", 560.540, 443.531], ["M9", 510.540, 27.531], ["M9", 510.540, 31.531], ["M9", 510.540, 35.531], ["M9", 510.540, 39.531], ["M9", 510.540, 43.531], ["M9", 510.540, 77.531], ["M9", 510.540, 81.531], ["M9", 510.540, 85.531], ["M9", 510.540, 89.531], ["M9", 510.540, 93.531], ["M9", 510.540, 127.531], ["M9", 510.540, 131.531], ["M9", 510.540, 135.531], ["M9", 510.540, 139.531], ["M9", 510.540, 143.531], ["M9", 510.540, 177.531], ["M9", 510.540, 181.531], ["M9", 510.540, 185.531], ["M9", 510.540, 189.531], ["M9", 510.540, 193.531], ["M9", 510.540, 227.531], ["M9", 510.540, 231.531], ["M9", 510.540, 235.531], ["M9", 510.540, 239.531], ["M9", 510.540, 243.531], ["M9", 510.540, 277.531], ["M9", 510.540, 281.531], ["M9", 510.540, 285.531], ["M9", 510.540, 289.531], ["M9", 510.540, 293.531], ["M9", 510.540, 327.531], ["M9", 510.540, 331.531], ["M9", 510.540, 335.531], ["M9", 510.540, 339.531], ["M9", 510.540, 343.531], ["M9", 510.540, 377.531], ["M9", 510.540, 381.531], ["M9", 510.540, 385.531], ["M9", 510.540, 389.531], ["M9", 510.540, 393.531], ["M9", 510.540, 427.531], ["M9", 510.540, 431.531], ["M9", 510.540, 435.531], ["M9", 510.540, 439.531], ["M9", 510.540, 443.531], ["M9", 460.540, 27.531], ["M9", 460.540, 31.531], ["M9", 460.540, 35.531], ["M9", 460.540, 39.531], ["M9", 460.540, 43.531], ["M9", 460.540, 77.531], ["M9", 460.540, 81.531], ["M9", 460.540, 85.531], ["M9", 460.540, 89.531], ["M9", 460.540, 93.531], ["M9", 460.540, 127.531], ["M9", 460.540, 131.531], ["M9", 460.540, 135.531], ["M9", 460.540, 139.531], ["M9", 460.540, 143.531], ["M9", 460.540, 177.531], ["M9", 460.540, 181.531], ["M9", 460.540, 185.531], ["M9", 460.540, 189.531], ["M9", 460.540, 193.531], ["M9", 460.540, 227.531], ["M9", 460.540, 231.531], ["M9", 460.540, 235.531], ["M9", 460.540, 239.531], ["M9", 460.540, 243.531], ["M9", 460.540, 277.531], ["M9", 460.540, 281.531], ["M9", 460.540, 285.531], ["M9", 460.540, 289.531], ["M9", 460.540, 293.531], ["M9", 460.540, 327.531], ["M9", 460.540, 331.531], ["M9", 460.540, 335.531], ["M9", 460.540, 339.531], ["M9", 460.540, 343.531], ["M9", 460.540, 377.531], ["M9", 460.540, 381.531], ["M9", 460.540, 385.531], ["M9", 460.540, 389.531], ["M9", 460.540, 393.531], ["M9", 460.540, 427.531], ["M9", 460.540, 431.531], ["M9", 460.540, 435.531], ["M9", 460.540, 439.531], ["M9", 460.540, 443.531], ["M9", 410.540, 27.531], ["M9", 410.540, 31.531], ["M9", 410.540, 35.531], ["M9", 410.540, 39.531], ["M9", 410.540, 43.531], ["M9", 410.540, 77.531], ["M9", 410.540, 81.531], ["M9", 410.540, 85.531], ["M9", 410.540, 89.531], ["M9", 410.540, 93.531], ["M9", 410.540, 127.531], ["M9", 410.540, 131.531], ["M9", 410.540, 135.531], ["M9", 410.540, 139.531], ["M9", 410.540, 143.531], ["M9", 410.540, 177.531], ["M9", 410.540, 181.531], ["M9", 410.540, 185.531], ["M9", 410.540, 189.531], ["M9", 410.540, 193.531], ["M9", 410.540, 227.531], ["M9", 410.540, 231.531], ["M9", 410.540, 235.531], ["M9", 410.540, 239.531], ["M9", 410.540, 243.531], ["M9", 410.540, 277.531], ["M9", 410.540, 281.531], ["M9", 410.540, 285.531], ["M9", 410.540, 289.531], ["M9", 410.540, 293.531], ["M9", 410.540, 327.531], ["M9", 410.540, 331.531], ["M9", 410.540, 335.531], ["M9", 410.540, 339.531], ["M9", 410.540, 343.531], ["M9", 410.540, 377.531], ["M9", 410.540, 381.531], ["M9", 410.540, 385.531], ["M9", 410.540, 389.531], ["M9", 410.540, 393.531], ["M9", 410.540, 427.531], ["M9", 410.540, 431.531], ["M9", 410.540, 435.531], ["M9", 410.540, 439.531], ["M9", 410.540, 443.531], ["M9", 360.540, 27.531], ["M9", 360.540, 31.531], ["M9", 360.540, 35.531], ["M9", 360.540, 39.531], ["M9", 360.540, 43.531], ["M9", 360.540, 77.531], ["M9", 360.540, 81.531], ["M9", 360.540, 85.531], ["M9", 360.540, 89.531], ["M9", 360.540, 93.531], ["M9", 360.540, 127.531], ["M9", 360.540, 131.531], ["M9", 360.540, 135.531], ["M9", 360.540, 139.531], ["M9", 360.540, 143.531], ["M9", 360.540, 177.531], ["M9", 360.540, 181.531], ["M9", 360.540, 185.531], ["M9", 360.540, 189.531], ["M9", 360.540, 193.531], ["M9", 360.540, 227.531], ["M9", 360.540, 231.531], ["M9", 360.540, 235.531], ["M9", 360.540, 239.531], ["M9", 360.540, 243.531], ["M9", 360.540, 277.531], ["M9", 360.540, 281.531], ["M9", 360.540, 285.531], ["M9", 360.540, 289.531], ["M9", 360.540, 293.531], ["M9", 360.540, 327.531], ["M9", 360.540, 331.531], ["M9", 360.540, 335.531], ["M9", 360.540, 339.531], ["M9", 360.540, 343.531], ["M9", 360.540, 377.531], ["M9", 360.540, 381.531], ["M9", 360.540, 385.531], ["M9", 360.540, 389.531], ["M9", 360.540, 393.531], ["M9", 360.540, 427.531], ["M9", 360.540, 431.531], ["M9", 360.540, 435.531], ["M9", 360.540, 439.531], ["M9", 360.540, 443.531], ["M9", 310.540, 27.531], ["M9", 310.540, 31.531], ["M9", 310.540, 35.531], ["M9", 310.540, 39.531], ["M9", 310.540, 43.531], ["M9", 310.540, 77.531], ["M9", 310.540, 81.531], ["M9", 310.540, 85.531], ["M9", 310.540, 89.531], ["M9", 310.540, 93.531], ["M9", 310.540, 127.531], ["M9", 310.540, 131.531], ["M9", 310.540, 135.531], ["M9", 310.540, 139.531], ["M9", 310.540, 143.531], ["M9", 310.540, 177.531], ["M9", 310.540, 181.531], ["M9", 310.540, 185.531], ["M9", 310.540, 189.531], ["M9", 310.540, 193.531], ["M9", 310.540, 227.531], ["M9", 310.540, 231.531], ["M9", 310.540, 235.531], ["M9", 310.540, 239.531], ["M9", 310.540, 243.531], ["M9", 310.540, 277.531], ["M9", 310.540, 281.531], ["M9", 310.540, 285.531], ["M9", 310.540, 289.531], ["M9", 310.540, 293.531], ["M9", 310.540, 327.531], ["M9", 310.540, 331.531], ["M9", 310.540, 335.531], ["M9", 310.540, 339.531], ["M9", 310.540, 343.531], ["M9", 310.540, 377.531], ["M9", 310.540, 381.531], ["M9", 310.540, 385.531], ["M9", 310.540, 389.531], ["M9", 310.540, 393.531], ["M9", 310.540, 427.531], ["M9", 310.540, 431.531], ["M9", 310.540, 435.531], ["M9", 310.540, 439.531], ["M9", 310.540, 443.531], ["M9", 260.540, 27.531], ["M9", 260.540, 31.531], ["M9", 260.540, 35.531], ["M9", 260.540, 39.531], ["M9", 260.540, 43.531], ["M9", 260.540, 77.531], ["M9", 260.540, 81.531], ["M9", 260.540, 85.531], ["M9", 260.540, 89.531], ["M9", 260.540, 93.531], ["M9", 260.540, 127.531], ["M9", 260.540, 131.531], ["M9", 260.540, 135.531], ["M9", 260.540, 139.531], ["M9", 260.540, 143.531], ["M9", 260.540, 177.531], ["M9", 260.540, 181.531], ["M9", 260.540, 185.531], ["M9", 260.540, 189.531], ["M9", 260.540, 193.531], ["M9", 260.540, 227.531], ["M9", 260.540, 231.531], ["M9", 260.540, 235.531], ["M9", 260.540, 239.531], ["M9", 260.540, 243.531], ["M9", 260.540, 277.531], ["M9", 260.540, 281.531], ["M9", 260.540, 285.531], ["M9", 260.540, 289.531], ["M9", 260.540, 293.531], ["M9", 260.540, 327.531], ["M9", 260.540, 331.531], ["M9", 260.540, 335.531], ["M9", 260.540, 339.531], ["M9", 260.540, 343.531], ["M9", 260.540, 377.531], ["M9", 260.540, 381.531], ["M9", 260.540, 385.531], ["M9", 260.540, 389.531], ["M9", 260.540, 393.531], ["M9", 260.540, 427.531], ["M9", 260.540, 431.531], ["M9", 260.540, 435.531], ["M9", 260.540, 439.531], ["M9", 260.540, 443.531], ["M9", 210.540, 27.531], ["M9", 210.540, 31.531], ["M9", 210.540, 35.531], ["M9", 210.540, 39.531], ["M9", 210.540, 43.531], ["M9", 210.540, 77.531], ["M9", 210.540, 81.531], ["M9", 210.540, 85.531], ["M9", 210.540, 89.531], ["M9", 210.540, 93.531], ["M9", 210.540, 127.531], ["M9", 210.540, 131.531], ["M9", 210.540, 135.531], ["M9", 210.540, 139.531], ["M9", 210.540, 143.531], ["M9", 210.540, 177.531], ["M9", 210.540, 181.531], ["M9", 210.540, 185.531], ["M9", 210.540, 189.531], ["M9", 210.540, 193.531], ["M9", 210.540, 227.531], ["M9", 210.540, 231.531], ["M9", 210.540, 235.531], ["M9", 210.540, 239.531], ["M9", 210.540, 243.531], ["M9", 210.540, 277.531], ["M9", 210.540, 281.531], ["M9", 210.540, 285.531], ["M9", 210.540, 289.531], ["M9", 210.540, 293.531], ["M9", 210.540, 327.531], ["M9", 210.540, 331.531], ["M9", 210.540, 335.531], ["M9", 210.540, 339.531], ["M9", 210.540, 343.531], ["M9", 210.540, 377.531], ["M9", 210.540, 381.531], ["M9", 210.540, 385.531], ["M9", 210.540, 389.531], ["M9", 210.540, 393.531], ["M9", 210.540, 427.531], ["M9", 210.540, 431.531], ["M9", 210.540, 435.531], ["M9", 210.540, 439.531], ["M9", 210.540, 443.531], ["M9", 160.540, 27.531], ["M9", 160.540, 31.531], ["M9", 160.540, 35.531], ["M9", 160.540, 39.531], ["M9", 160.540, 43.531], ["M9", 160.540, 77.531], ["M9", 160.540, 81.531], ["M9", 160.540, 85.531], ["M9", 160.540, 89.531], ["M9", 160.540, 93.531], ["M9", 160.540, 127.531], ["M9", 160.540, 131.531], ["M9", 160.540, 135.531], ["M9", 160.540, 139.531], ["M9", 160.540, 143.531], ["M9", 160.540, 177.531], ["M9", 160.540, 181.531], ["M9", 160.540, 185.531], ["M9", 160.540, 189.531], ["M9", 160.540, 193.531], ["M9", 160.540, 227.531], ["M9", 160.540, 231.531], ["M9", 160.540, 235.531], ["M9", 160.540, 239.531], ["M9", 160.540, 243.531], ["M9", 160.540, 277.531], ["M9", 160.540, 281.531], ["M9", 160.540, 285.531], ["M9", 160.540, 289.531], ["M9", 160.540, 293.531], ["M9", 160.540, 327.531], ["M9", 160.540, 331.531], ["M9", 160.540, 335.531], ["M9", 160.540, 339.531], ["M9", 160.540, 343.531], ["M9", 160.540, 377.531], ["M9", 160.540, 381.531], ["M9", 160.540, 385.531], ["M9", 160.540, 389.531], ["M9", 160.540, 393.531], ["M9", 160.540, 427.531], ["M9", 160.540, 431.531], ["M9", 160.540, 435.531], ["M9", 160.540, 439.531], ["M9", 160.540, 443.531], ["M9", 110.540, 27.531], ["M9", 110.540, 31.531], ["M9", 110.540, 35.531], ["M9", 110.540, 39.531], ["M9", 110.540, 43.531], ["M9", 110.540, 77.531], ["M9", 110.540, 81.531], ["M9", 110.540, 85.531], ["M9", 110.540, 89.531], ["M9", 110.540, 93.531], ["M9", 110.540, 127.531], ["M9", 110.540, 131.531], ["M9", 110.540, 135.531], ["M9", 110.540, 139.531], ["M9", 110.540, 143.531], ["M9", 110.540, 177.531], ["M9", 110.540, 181.531], ["M9", 110.540, 185.531], ["M9", 110.540, 189.531], ["M9", 110.540, 193.531], ["M9", 110.540, 227.531], ["M9", 110.540, 231.531], ["M9", 110.540, 235.531], ["M9", 110.540, 239.531], ["M9", 110.540, 243.531], ["M9", 110.540, 277.531], ["M9", 110.540, 281.531], ["M9", 110.540, 285.531], ["M9", 110.540, 289.531], ["M9", 110.540, 293.531], ["M9", 110.540, 327.531], ["M9", 110.540, 331.531], ["M9", 110.540, 335.531], ["M9", 110.540, 339.531], ["M9", 110.540, 343.531], ["M9", 110.540, 377.531], ["M9", 110.540, 381.531], ["M9", 110.540, 385.531], ["M9", 110.540, 389.531], ["M9", 110.540, 393.531], ["M9", 110.540, 427.531], ["M9", 110.540, 431.531], ["M9", 110.540, 435.531], ["M9", 110.540, 439.531], ["M9", 110.540, 443.531], ["M9", 60.540, 27.531], ["M9", 60.540, 31.531], ["M9", 60.540, 35.531], ["M9", 60.540, 39.531], ["M9", 60.540, 43.531], ["M9", 60.540, 77.531], ["M9", 60.540, 81.531], ["M9", 60.540, 85.531], ["M9", 60.540, 89.531], ["M9", 60.540, 93.531], ["M9", 60.540, 127.531], ["M9", 60.540, 131.531], ["M9", 60.540, 135.531], ["M9", 60.540, 139.531], ["M9", 60.540, 143.531], ["M9", 60.540, 177.531], ["M9", 60.540, 181.531], ["M9", 60.540, 185.531], ["M9", 60.540, 189.531], ["M9", 60.540, 193.531], ["M9", 60.540, 227.531], ["M9", 60.540, 231.531], ["M9", 60.540, 235.531], ["M9", 60.540, 239.531], ["M9", 60.540, 243.531], ["M9", 60.540, 277.531], ["M9", 60.540, 281.531], ["M9", 60.540, 285.531], ["M9", 60.540, 289.531], ["M9", 60.540, 293.531], ["M9", 60.540, 327.531], ["M9", 60.540, 331.531], ["M9", 60.540, 335.531], ["M9", 60.540, 339.531], ["M9", 60.540, 343.531], ["M9", 60.540, 377.531], ["M9", 60.540, 381.531], ["M9", 60.540, 385.531], ["M9", 60.540, 389.531], ["M9", 60.540, 393.531], ["M9", 60.540, 427.531], ["M9", 60.540, 431.531], ["M9", 60.540, 435.531], ["M9", 60.540, 439.531], ["M9", 60.540, 443.531], ["M9", 10.540, 27.531], ["M9", 10.540, 31.531], ["M9", 10.540, 35.531], ["M9", 10.540, 39.531], ["M9", 10.540, 43.531], ["M9", 10.540, 77.531], ["M9", 10.540, 81.531], ["M9", 10.540, 85.531], ["M9", 10.540, 89.531], ["M9", 10.540, 93.531], ["M9", 10.540, 127.531], ["M9", 10.540, 131.531], ["M9", 10.540, 135.531], ["M9", 10.540, 139.531], ["M9", 10.540, 143.531], ["M9", 10.540, 177.531], ["M9", 10.540, 181.531], ["M9", 10.540, 185.531], ["M9", 10.540, 189.531], ["M9", 10.540, 193.531], ["M9", 10.540, 227.531], ["M9", 10.540, 231.531], ["M9", 10.540, 235.531], ["M9", 10.540, 239.531], ["M9", 10.540, 243.531], ["M9", 10.540, 277.531], ["M9", 10.540, 281.531], ["M9", 10.540, 285.531], ["M9", 10.540, 289.531], ["M9", 10.540, 293.531], ["M9", 10.540, 327.531], ["M9", 10.540, 331.531], ["M9", 10.540, 335.531], ["M9", 10.540, 339.531], ["M9", 10.540, 343.531], ["M9", 10.540, 377.531], ["M9", 10.540, 381.531], ["M9", 10.540, 385.531], ["M9", 10.540, 389.531], ["M9", 10.540, 393.531], ["M9", 10.540, 427.531], ["M9", 10.540, 431.531], ["M9", 10.540, 435.531], ["M9", 10.540, 439.531], ["M9", 10.540, 443.531]]
