# Canceller block, metal revision 1: sign-off configuration
# Release 1.5's routed database of ssbic with the change of metal revision 1 made in the metal and
# via layers alone, on spare cells of the base layers (eco/revision1.patch, flow/top/eco_revision1.tcl).
include = ["signoff/ssbic_eco1.limits.toml", "signoff/ssbic_bumps.toml", "signoff/ssbic_common.toml"]
design = "designs/ssbic_eco1.json"
patience = 3

# Power at TT on the workload, as the base level
[[goal]]
figure = "power_mw"
max = 312.2

# Size of the change: spare cells connected in place, and only the changed nets routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

# Snapshot sender alone, checked in every cycle against a cycle model. Its runs lose thousands of
# windows, so the count saturates at 255 and commits meet sends and losses in the same cycle.
[[extra_bench]]
top = "ssbic_snapshot_tb"
files = ["build/eco1/source/tb/ssbic_snapshot_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2 +verilator+rand+reset+2 +verilator+seed+5"]

[files]
synth = "build/ssbic_eco1/synth.v"
def = "build/ssbic_eco1/final.def"
gds = "build/ssbic_eco1/final.gds"

# Base layers, placement, pins and the clock tree of release 1.5, and the grid's layers
[frozen]
start = "build/ssbic/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "metal revision 1 changes only the metal and via layers below the grid; the base layers of release 1.5 are taken as made, and M8 and M9, with the vias from M7 up, hold only the grid, which keeps every shape"
