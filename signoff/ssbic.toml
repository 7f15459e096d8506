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
