# Tile timing view of one corner

set flow [file dirname [info script]]
set corner $::env(TILE_CORNERS)
source $flow/open.tcl
read_db $::env(TILE_BUILD)/final.odb

# Read the constraints without the driving cell
set ::sdc_views 1
set ::clock_tree_built 1
read_tile_constraints
set_propagated_clock [all_clocks]

# Write the view from the final parasitics
read_spef -corner $corner $::env(TILE_BUILD)/final.spef
write_timing_model -corner $corner -library_name ssbic_tile_$corner $::env(TILE_BUILD)/ssbic_tile_$corner.lib
puts "tile views: ssbic_tile_$corner.lib written"
