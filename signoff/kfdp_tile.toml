include = "signoff/kfdp_tile.limits.toml"
design = "designs/kfdp_tile.json"

[files]
synth = "build/kfdp_tile/synth.v"
odb = "build/kfdp_tile/final.odb"
gds = "build/kfdp_tile/final.gds"

# port budgets of the tile, from the top's registered feeder and stall buses
[[timing.port]]
name = "tile_en"
modes = ["func"]
input_ns = [0.0, 0.283]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.283]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[mode]]
name = "func"
sdc = ["flow/constraints/kfdp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/kfdp_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# the top's memories, which the bench of the tile in its place simulates
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no SRAM, and test_mode reaches it only so that every tile keeps the top's test interface; scan_en alone opens its clock gates"
