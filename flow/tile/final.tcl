# Tile final database

set flow [file dirname [info script]]
source $flow/open.tcl
source $flow/../scripts/extraction.tcl
read_db $::env(TILE_BUILD)/eco.odb
set ::clock_tree_built 1
read_tile_constraints
set_propagated_clock [all_clocks]

# Fill the rows
filler_placement $::env(TILE_FILL_CELLS)
global_connect
check_placement -verbose

# Extract, then read the constraints again on the parasitics
# This extraction serves the stage's own report; the views and the final timing read the SPEF
# that the final extraction writes from the DEF.
extract_layout $::env(TILE_BUILD)/final_layout.spef $corners
read_tile_constraints
foreach corner $corners { read_spef -corner $corner $::env(TILE_BUILD)/final_layout.spef }
report_tile_stage final
report_tile_latency final
report_clock_skew -setup > $::env(TILE_BUILD)/reports/final.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(TILE_BUILD)/reports/final.electrical.rpt

# Count what must be zero
source $flow/../scripts/final_figures.tcl
report_final_figures "tile final:" $::env(TILE_SDC)

# Save
write_verilog $::env(TILE_BUILD)/final.v
write_def $::env(TILE_BUILD)/final.def
write_db $::env(TILE_BUILD)/final.odb
