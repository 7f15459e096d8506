# Canceller block: sign-off configuration
include = "signoff/ssbic.limits.toml"
design = "designs/ssbic.json"
patience = 3

[files]
synth = "build/ssbic/synth.v"
def = "build/ssbic/final.def"
gds = "build/ssbic/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssbic.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssbic.sdc"]

[[macro]]
name = "ssbic_tile"
lef = "build/ssbic_tile/ssbic_tile.lef"
gds = "build/ssbic_tile/final.gds"
lib = { slow = "build/ssbic_tile/ssbic_tile_slow.lib", typical = "build/ssbic_tile/ssbic_tile_typical.lib", fast = "build/ssbic_tile/ssbic_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Static node address
[[timing.port]]
name = "ring_id*"
input_ns = [0.0, 5.0]

# Scan ports, in both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Sample ports in shift mode keep their functional budgets
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.284]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.319]
