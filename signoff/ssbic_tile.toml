# Canceller tile: sign-off configuration
include = "signoff/ssbic_tile.limits.toml"
# Ten times every time-out of the checks, for the mutant check's second analysis at the tile's
# size (runs/tile-08-mutant-traces.rst)
patience = 10
design = "designs/ssbic_tile.json"

# Power at TT on the workload, 10% under release 1.3's 20.36 mW
[[goal]]
figure = "power_mw"
max = 18.32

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

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Tile port budgets, derived in the tile budget document
[[timing.port]]
name = "*_in*"
modes = ["func"]
input_ns = [0.020, 0.528]

[[timing.port]]
name = "*_out*"
modes = ["func"]
output_ns = [-0.030, 0.518]

[[timing.port]]
name = "gain*"
modes = ["func"]
input_ns = [0.020, 0.528]

[[timing.port]]
name = "bypass"
modes = ["func"]
input_ns = [0.020, 0.528]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.020, 0.528]

[[timing.port]]
name = "tile_first"
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.005, 0.338]

# Shift mode keeps the same internal budgets at the 10 ns clock
[[timing.port]]
name = "*_in*"
modes = ["shift"]
input_ns = [0.020, 9.819]

[[timing.port]]
name = "*_out*"
modes = ["shift"]
output_ns = [-0.030, 9.809]

[[timing.port]]
name = "gain*"
modes = ["shift"]
input_ns = [0.020, 9.819]

[[timing.port]]
name = "bypass"
modes = ["shift"]
input_ns = [0.020, 9.819]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.020, 9.819]

[[timing.port]]
name = "tile_first"
modes = ["shift"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.005, 9.629]

# Power sums are never negative
[[allow]]
what = "constant_output"
names = ["west_sum_out[9]", "west_sum_out[19]", "east_sum_out[9]", "east_sum_out[19]"]
reason = "the sign bits of the power sums are zero, because a sum of squares is never negative"

[[allow]]
what = "unread_input"
names = ["west_sum_in[9]", "west_sum_in[19]", "east_sum_in[9]", "east_sum_in[19]"]
reason = "the sign bits of the neighbours' power sums are always zero, so the low-pass reads only the magnitude bits"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"
