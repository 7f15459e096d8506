# Metal revision 1: final database of the patched level
# Reads the spliced DEF of the ECO, with the base level's cells, places and fill unchanged.

set here [file dirname [info script]]
source [file join $here open.tcl]
source [file join $here .. scripts extraction.tcl]

read_def $::env(TOP_BUILD)/eco/spliced.def
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
global_connect
check_placement -verbose

# Check antennas
check_antennas -report_file $::env(TOP_BUILD)/reports/antenna.rpt

# Save
write_verilog $::env(TOP_BUILD)/final.v
write_def $::env(TOP_BUILD)/final.def
write_db $::env(TOP_BUILD)/final.odb

# Extract, then read the constraints again on the parasitics
extract_layout $::env(TOP_BUILD)/final_layout.spef {slow fast}
read_top_constraints
foreach corner {slow fast} { read_spef -corner $corner $::env(TOP_BUILD)/final_layout.spef }
report_top_tree final
report_top_stage final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(TOP_BUILD)/reports/final.electrical.rpt

# Count what must be zero
source [file join $here .. scripts final_figures.tcl]
report_final_figures "top final:" $::env(TOP_SDC)
