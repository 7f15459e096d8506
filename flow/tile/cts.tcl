# Tile clock tree

set flow [file dirname [info script]]
source $flow/open.tcl
read_db $::env(TILE_BUILD)/place.odb
read_tile_constraints
set_dont_use $::env(TILE_DONT_USE)
set_routing_layers -signal $::env(TILE_ROUTE_LAYERS) -clock $::env(TILE_CLOCK_LAYERS)

# Build the tree
clock_tree_synthesis -buf_list $::env(TILE_CTS_BUFFERS) -sink_clustering_size $::env(TILE_CTS_CLUSTER) \
    {*}$::env(LAYOUT_CTS_OPTIONS)

# Read the constraints again behind the tree
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_tile_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tile_latency tree

# Repair hold and setup behind the tree
# Hold is repaired at both corners, scan shift paths included, since scan_en is free here.
repair_timing -hold
# Setup repair leaves the tree alone (-skip_last_gasp), so that the port registers keep one
# latency, and keeps each cell's threshold, so that the SLVT share does not grow.
repair_timing -setup -skip_vt_swap -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tile_latency cts

# Save
report_tile_stage cts
write_db $::env(TILE_BUILD)/cts.odb
