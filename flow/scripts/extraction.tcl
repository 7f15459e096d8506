# Layout extraction

# Give the cut layers the kit's via resistances
# Extraction takes via resistance from the technology, whose LEF gives none, so the cut layers get
# the values of the kit's RC settings first. The flow's parasitics then equal sign-off's.
proc set_cut_resistances {} {
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    set text [read $file]
    close $file
    set tech [ord::get_db_tech]
    set found 0
    foreach {line layer kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
        [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr found
    }
    if {!$found} { error "extraction.tcl: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl" }
}

# Extract the routed layout and read the result at every corner
# The kit has one set of extraction rules, so one SPEF serves all corners.
proc extract_layout {spef corners} {
    set_cut_resistances
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners { read_spef -corner $corner $spef }
}
