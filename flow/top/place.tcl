# Top placement

set here [file dirname [info script]]
source [file join $here open.tcl]

read_db $::env(TOP_BUILD)/floorplan.odb
read_top_constraints
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_dont_use $::env(TOP_DONT_USE)

# Place globally
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)
report_top_stage global_place

# Buffer the ports and repair slew, load and fan-out
estimate_parasitics -placement
set_max_fanout $::env(TOP_MAX_FANOUT) [current_design]
buffer_ports
repair_design -max_wire_length 60
detailed_placement
report_top_stage resized

# Repair setup, then legalize again
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement

write_db $::env(TOP_BUILD)/place.odb
report_top_stage place
