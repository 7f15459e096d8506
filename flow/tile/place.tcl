# Tile placement

set flow [file dirname [info script]]
source $flow/open.tcl
read_db $::env(TILE_BUILD)/spares.odb
read_tile_constraints
set_dont_use $::env(TILE_DONT_USE)
set_routing_layers -signal $::env(TILE_ROUTE_LAYERS) -clock $::env(TILE_CLOCK_LAYERS)

# Place for the scan stitch
# A quick placement by wire length alone gives the flops the places that the chains follow.
global_placement -density $::env(TILE_PLACE_DENSITY) -skip_io
source $flow/../scripts/scan_stitch.tcl
scan_stitch -clock clk -chains $::env(TILE_CHAINS) -max_flops $::env(TILE_CHAIN_MAX)

# Buffer the ports
# Every switching port gets its own buffer, so that the tile's timing view sees one cell at each
# pin, whatever the logic behind it.
buffer_ports -buffer_cell $::env(TILE_PORT_BUFFER)

# Place for timing
global_placement -timing_driven -routability_driven -density $::env(TILE_PLACE_DENSITY)
estimate_parasitics -placement

# Buffer high fan-out nets
# The fan-out limit is the flow's own, so that scan_en gets a buffer tree.
set_max_fanout $::env(TILE_MAX_FANOUT) [current_design]
repair_design
detailed_placement

# Repair setup
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Save
report_tile_stage place
write_db $::env(TILE_BUILD)/place.odb
write_def $::env(TILE_BUILD)/place.def
