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
# Repair with some slack in hand, because extraction after detailed routing takes some back.
repair_timing -hold -hold_margin 10
# Setup repair leaves the tree alone (-skip_last_gasp), so that the port registers keep one
# latency. It still swapped 2,214 cells to SLVT despite -skip_vt_swap (30.5% against the cap of
# 28%), so SLVT cells are barred while it runs, and the kit's own bars are set again after.
set_dont_use *_ASAP7_75t_SL
repair_timing -setup -skip_vt_swap -skip_last_gasp -setup_margin 8
unset_dont_use *_ASAP7_75t_SL
set_dont_use $::env(TILE_DONT_USE)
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
write_def $::env(TILE_BUILD)/route.def
