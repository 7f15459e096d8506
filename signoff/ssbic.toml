# Canceller block: sign-off configuration
include = ["signoff/ssbic.limits.toml", "signoff/ssbic_bumps.toml", "signoff/ssbic_common.toml"]
design = "designs/ssbic.json"
patience = 3

# Power at TT on the workload, 10% under release 1.3's 346.9 mW
[[goal]]
figure = "power_mw"
max = 312.2

[files]
synth = "build/ssbic/synth.v"
def = "build/ssbic/final.def"
gds = "build/ssbic/final.gds"

# Bench of the snapshot sender alone: saturation and a commit in the cycle of a lost window,
# which the top's bench cannot reach
[[extra_bench]]
top = "ssbic_snapshot_tb"
files = ["tb/ssbic_snapshot_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2 +verilator+rand+reset+2 +verilator+seed+5"]
