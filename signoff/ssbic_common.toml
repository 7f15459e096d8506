# Canceller block at any iteration count: modes, the tile's views, scan, port drivers and budgets
# beyond the limits, and clock-domain crossings. Included by each block level's configuration.

[[mode]]
name = "func"
sdc = ["constraints/ssbic.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssbic.sdc"]

[[macro]]
name = "ssbic_tile"
lef = "build/ssbic_tile/ssbic_tile.lef"
gds = "build/ssbic_tile/final.gds"
lib = { slow = "build/ssbic_tile/ssbic_tile_slow.lib", typical = "build/ssbic_tile/ssbic_tile_typical.lib", fast = "build/ssbic_tile/ssbic_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Static node address
[[timing.port]]
name = "ring_id*"
input_ns = [0.0, 5.0]

# Scan ports, in both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Sample ports in shift mode keep their functional budgets
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.284]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.319]

# Toggle handshakes and the reset flags between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_commit_sync.commit_acknowledge", "u_commit_sync.commit_follow", "u_commit_sync.core_reset_flag", "u_registers.commit_request", "u_registers.snapshot_acknowledge", "u_registers.snapshot_follow", "u_snapshot_sync.snapshot_request"]
reason = "request and acknowledge toggles of the commit and snapshot handshakes, each receiver's joint-reset follow flag, and the CORE_RESET status flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage"]
reason = "ring reset, sampled on ring_clk by its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage"]
reason = "core reset, sampled on clk by its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.rst_n_late", "u_ring_reset_sync.rst_n_late"]
reason = "a copy of each domain's synchronized reset, one cycle later, reaches the other domain through a two-stage synchronizer, for the joint-reset rule of the handshakes"

# Data held across the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_snapshot_sync.snapshot_sum", "u_snapshot_sync.snapshot_squares", "u_snapshot_sync.snapshot_lost"]
to = ["u_registers.monitor_sum", "u_registers.monitor_squares", "u_registers.monitor_lost"]
reason = "the snapshot is held stable until the ring side has taken it, on the synchronized snapshot request"

[[crossing]]
scheme = "qualified"
from = ["u_commit_sync.commit_word"]
to = ["u_registers.commit_word_copy"]
reason = "the commit word is written before the acknowledge toggles and is copied on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_registers.hold_gain", "u_registers.hold_bypass", "u_registers.hold_window", "u_registers.hold_enable", "u_registers.hold_level"]
to = ["u_commit_sync.staged_gain", "u_commit_sync.staged_bypass", "u_commit_sync.monitor_restart", "u_commit_sync.monitor_window", "u_commit_sync.monitor_enable", "u_commit_sync.level"]
reason = "the holding register stays fixed until the core has applied it, and the core loads it on the synchronized commit request"

# Scan data in functional mode
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_row[*].g_col[*].u_tile.scan_in"]
modes = ["func"]
reason = "the tiles' scan inputs are read only while scan_en is high, which holds in shift mode alone, where clk and ring_clk both run at 10 ns and scan_in is timed"
