# SSBI canceller tile: the specification's limits
kind = "block"
kit = "asap7"

# ceiling on the tile's synthesized cells (twice its 17,000-cell estimate)
cells = 34000

[limits]
# the tile's share of the 3% static drop of each rail
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

# outline from release 1.5: square at 68% starting utilization with the tile's spare cells (at
# most 2% of its synthesized logic area) counted, at most 63.25 um a side
[[goal]]
figure = "die_area_um2"
max = 4000
