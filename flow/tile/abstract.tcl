# Tile abstract

set flow [file dirname [info script]]
source $flow/open.tcl
read_db $::env(TILE_BUILD)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(TILE_BUILD)/ssbic_tile.lef
puts "tile views: ssbic_tile.lef written"
