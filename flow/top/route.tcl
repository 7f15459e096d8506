# Top detailed route

set here [file dirname [info script]]
source [file join $here open.tcl]

read_db $::env(TOP_BUILD)/groute.odb
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]

# Route in detail
set layers [split $::env(TOP_ROUTE_LAYERS) -]
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
    -output_drc $::env(TOP_BUILD)/reports/route_drc.rpt
write_db $::env(TOP_BUILD)/route.odb
write_def $::env(TOP_BUILD)/route.def
