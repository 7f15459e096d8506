# Canceller derivative at two iterations: sign-off configuration
# The top ssbic at SSBIC_ITERATIONS = 2 (designs/ssbic_i2.json), with eight instances of the same
# tile, read from the same views as the four-iteration block.
include = ["signoff/ssbic_i2.limits.toml", "signoff/ssbic_i2_bumps.toml", "signoff/ssbic_common.toml"]
design = "designs/ssbic_i2.json"
patience = 3

# Power at TT on the workload, 10% under release 1.3's 179.2 mW
[[goal]]
figure = "power_mw"
max = 161.3

[files]
synth = "build/ssbic_i2/synth.v"
def = "build/ssbic_i2/final.def"
gds = "build/ssbic_i2/final.gds"

# Bench of the snapshot sender alone: saturation and a commit in the cycle of a lost window,
# which the top's bench cannot reach
[[extra_bench]]
top = "ssbic_snapshot_tb"
files = ["tb/ssbic_snapshot_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2 +verilator+rand+reset+2 +verilator+seed+5"]
