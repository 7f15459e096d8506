# Tile ECO

set flow [file dirname [info script]]
source $flow/open.tcl
source $flow/../scripts/extraction.tcl
source $flow/../scripts/eco_repair.tcl
source $flow/../scripts/threshold_recovery.tcl
read_db $::env(TILE_BUILD)/route.odb
set ::clock_tree_built 1
read_tile_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(TILE_DONT_USE)
set_routing_layers -signal $::env(TILE_ROUTE_LAYERS) -clock $::env(TILE_CLOCK_LAYERS)

# Repair the last violations on the routed tile
# The tile is repaired where sign-off's timing of the routed tile leaves less than 5 ps of setup
# or 2 ps of hold, which covers the change that routing the repaired nets brings.
set ::env(ROUTE_DRC_REPORT) $::env(TILE_BUILD)/reports/route_drc.rpt
set ::env(ECO_DRC_REPORT) $::env(TILE_BUILD)/reports/eco_drc.rpt
eco_repair "tile eco" $::env(TILE_BUILD)/logs/timing_route.log $::env(TILE_BUILD)/route.spef \
    $::env(TILE_BUILD)/eco.spef $corners 5 2 [split $::env(TILE_ROUTE_LAYERS) -]

# Step logic up a threshold class where setup allows, for power
threshold_recovery "tile eco" $::env(TILE_RECOVERY_MARGIN)
report_tile_stage eco
write_db $::env(TILE_BUILD)/eco.odb
