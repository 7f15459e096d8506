# Canceller tile: sign-off configuration
include = "signoff/ssbic_tile.limits.toml"
design = "designs/ssbic_tile.json"

[files]
synth = "build/ssbic_tile/synth.v"
def = "build/ssbic_tile/final.def"
gds = "build/ssbic_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssbic_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssbic_tile.sdc"]

# Tile port budgets, derived in the tile budget document
[[timing.port]]
name = "*_in*"
modes = ["func"]
input_ns = [0.020, 0.528]

[[timing.port]]
name = "*_out*"
modes = ["func"]
output_ns = [-0.030, 0.518]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"
