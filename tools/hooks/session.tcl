# Layout session settings

# Estimate wires from the kit's extraction rules
# Without them, estimates follow setRC.tcl, which put the tile's clock tree 11 ps later than
# extraction does.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
