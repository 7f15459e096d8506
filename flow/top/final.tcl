# Top final database

set here [file dirname [info script]]
source [file join $here open.tcl]

read_db $::env(TOP_BUILD)/route.odb
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]

# Fill the rows
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose

# Check antennas
check_antennas -report_file $::env(TOP_BUILD)/reports/antenna.rpt

# Save
# The DEF and the database are written before extraction, which drops the router's patches.
write_verilog $::env(TOP_BUILD)/final.v
write_def $::env(TOP_BUILD)/final.def
write_db $::env(TOP_BUILD)/final.odb

# Extract and time
# The kit has one set of rules, so the SPEF is read back for each corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/final.spef
foreach corner {slow fast} { read_spef -corner $corner $::env(TOP_BUILD)/final.spef }
report_top_tree final
report_top_stage final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(TOP_BUILD)/reports/final.electrical.rpt

# Count what must be zero
source [file join $here .. scripts final_figures.tcl]
report_final_figures "top final:" $::env(TOP_SDC)
