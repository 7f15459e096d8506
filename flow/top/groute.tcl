# Top global route

set here [file dirname [info script]]
source [file join $here open.tcl]

read_db $::env(TOP_BUILD)/cts.odb
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

# Route globally
# The router writes a congestion report only where it finds congestion, so old ones go first.
file delete $::env(TOP_BUILD)/reports/congestion.rpt $::env(TOP_BUILD)/reports/congestion_repair.rpt
set_global_routing_layer_adjustment $::env(TOP_ROUTE_LAYERS) $::env(TOP_LAYER_ADJUSTMENT)
global_route -congestion_report_file $::env(TOP_BUILD)/reports/congestion.rpt
estimate_parasitics -global_routing
report_top_stage global_route

# Repair on the global routes
# No design repair here: on the routes it buffered 7,900 nets into or over the tiles for slew
# that no limit asks for, and cost 34 ps of setup. Setup repair leaves the tree alone
# (-skip_last_gasp), so that the register branch keeps the tiles' latency.
repair_timing -hold
repair_timing -setup -skip_vt_swap -skip_last_gasp
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(TOP_BUILD)/reports/congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing

report_top_tree groute
report_top_stage groute
write_db $::env(TOP_BUILD)/groute.odb
