# SSBI canceller at two iterations after its first metal-only change: the derivative's limits, unchanged
include = "signoff/ssbic_i2.limits.toml"
