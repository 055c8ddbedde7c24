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
