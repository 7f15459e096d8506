# SSBI canceller, block level: the specification's limits
kind = "block"
kit = "asap7"

# ceiling on the top's own synthesized cells (twice its 26,000-cell estimate)
cells = 52000

[limits]
# the 3% static drop of each rail is shared: 2% here, 1% in the tile
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# core clock, scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# configuration ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# sample input, 40% of the period
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.284]
against = "mean"

# corrected output, 45% of the period
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.319]
against = "mean"

# ring input
[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
against = "mean"

# ring output
[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 5.0]
against = "mean"

# 32 samples a cycle at the core clock: 45.1 GSa/s
[[goal]]
figure = "throughput_gsps"
value = "bench_samples_per_cycle / period_ns"
min = 45.1

# outline from release 1.5: 4 x 4 square tiles of at most 63.25 um (68% starting utilization with
# their spare cells), channels of 10 um at most, the south strip and margins; 295.2 x 307.2 um
# with the tiles and channels at their limits
[[goal]]
figure = "die_area_um2"
max = 90700
