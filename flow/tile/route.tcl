# Tile routing

set flow [file dirname [info script]]
source $flow/open.tcl
read_db $::env(TILE_BUILD)/cts.odb
set ::clock_tree_built 1
read_tile_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(TILE_DONT_USE)

# Route globally
set_routing_layers -signal $::env(TILE_ROUTE_LAYERS) -clock $::env(TILE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(TILE_ROUTE_LAYERS) 0.25
global_route -congestion_report_file $::env(TILE_BUILD)/reports/congestion.rpt
estimate_parasitics -global_routing
report_tile_stage global_route

# Repair on global routes
repair_design
repair_timing -hold
# Setup repair leaves the tree alone (-skip_last_gasp), so that the port registers keep one
# latency, and keeps each cell's threshold, so that the SLVT share does not grow.
repair_timing -setup -skip_vt_swap -skip_last_gasp
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(TILE_BUILD)/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_tile_stage repair
report_tile_latency repair

# Route in detail
set layers [split $::env(TILE_ROUTE_LAYERS) -]
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
    -output_drc $::env(TILE_BUILD)/reports/route_drc.rpt
write_db $::env(TILE_BUILD)/route.odb
