# Tile floorplan

set flow [file dirname [info script]]
source $flow/open.tcl

# Read the netlist
read_verilog $::env(TILE_BUILD)/synth.v
link_design ssbic_tile
read_tile_constraints

# Outline the square tile
# The core keeps one margin on every side, a whole number of rows and sites, so that the rails
# and endcaps stay inside the die.
set side $::env(TILE_SIDE)
set margin $::env(TILE_MARGIN)
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $side $side] \
    -core_area [list $margin $margin [expr {$side - $margin}] [expr {$side - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "tile floorplan: die %.2f um square, core %.2f um" $side [expr {$side - 2 * $margin}]]

# Swap the flops for scan flops
source $flow/../scripts/scan_swap.tcl
scan_swap -enable scan_en

# Place taps
tapcell -distance $::env(TILE_TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Build the power grid and place the pins
source $flow/pdn.tcl
source $flow/pins.tcl

# Save
report_tile_stage floorplan
write_db $::env(TILE_BUILD)/floorplan.odb
