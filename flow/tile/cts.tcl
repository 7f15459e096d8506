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

# Delay the tree's root
# With the sharp clock edge that the top's tree brings, the flops sat 148.6 to 159.0 ps behind the
# tile's clock pin, under the 150 ps that the insertion window asks. A buffer between the pin and
# the tree's root adds the same delay to every flop.
set clock_pin [[ord::get_db_block] findBTerm clk]
set pin_box [$clock_pin getBBox]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set place [list [expr {[$pin_box xCenter] / double($micron)}] [expr {[$pin_box yCenter] / double($micron) + 2.0}]]
set index 0
foreach cell $::env(TILE_CLOCK_DELAY_BUFFERS) {
    insert_buffer -buffer_cell $cell -net [[$clock_pin getNet] getName] -location $place \
        -buffer_name clk_root_delay_$index -net_name clk_root_delayed_$index
    incr index
}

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
