# SSBI canceller, block level after its first metal-only change: the block's limits, unchanged
include = "signoff/ssbic.limits.toml"
