# Extraction

# The layout tool's own extractor gave the worst tile path 4.5 ps less slack than sign-off's, with
# the same rules and via resistances. The SPEF that the ECO, the views and the final timing read is
# therefore extracted here, from the DEF, as sign-off extracts it.
source [file join [file dirname [info script]] extraction.tcl]
foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)
set_cut_resistances
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extraction: $::env(EXTRACT_SPEF) written"
