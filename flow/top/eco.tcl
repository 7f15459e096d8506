# Top ECO

set here [file dirname [info script]]
source [file join $here open.tcl]
source [file join $here .. scripts extraction.tcl]
source [file join $here .. scripts eco_repair.tcl]
source [file join $here .. scripts threshold_recovery.tcl]
read_db $::env(TOP_BUILD)/route.odb
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

# Repair the last violations on the routed top
# The top is repaired where sign-off's timing of the routed top leaves less than 2 ps of setup or
# 10 ps of hold. The hold margin is set by the input ports, where the budget's reference register
# and the capturing one are timed early and late, and costs little setup.
set ::env(ROUTE_DRC_REPORT) $::env(TOP_BUILD)/reports/route_drc.rpt
set ::env(ECO_DRC_REPORT) $::env(TOP_BUILD)/reports/eco_drc.rpt
eco_repair "top eco" $::env(TOP_BUILD)/logs/timing_route.log $::env(TOP_BUILD)/route.spef \
    $::env(TOP_BUILD)/eco.spef {slow fast} 2 10 [split $::env(TOP_ROUTE_LAYERS) -]

# Step logic up a threshold class where setup allows, for power
threshold_recovery "top eco" $::env(TOP_RECOVERY_MARGIN)
report_top_stage eco
write_db $::env(TOP_BUILD)/eco.odb
