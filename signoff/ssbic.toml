# Canceller block: sign-off configuration
include = ["signoff/ssbic.limits.toml", "signoff/ssbic_bumps.toml", "signoff/ssbic_common.toml"]
design = "designs/ssbic.json"
patience = 3

[files]
synth = "build/ssbic/synth.v"
def = "build/ssbic/final.def"
gds = "build/ssbic/final.gds"
