# Synthesis

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synth.tcl: $name is not set" }
    return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
file mkdir $reports
puts "synthesis of $top into $netlist"

# Read libraries and layers
set_thread_count [setting SYNTH_THREADS 8]
read_liberty [setting SYNTH_LIBS]
foreach lef [setting SYNTH_LEFS none] {
    if {$lef ne "none"} { read_lef $lef }
}
set_dont_use [setting SYNTH_DONT_USE]

# Read the timing views of hardened blocks, once their flow has written them
foreach view [setting SYNTH_BLOCK_LIBERTY none] {
    if {$view ne "none"} {
        puts "block timing from $view"
        read_liberty $view
    }
}

# Keep every register of the source
# Constant or equal registers stay, and none holds its complement, so that the netlist pairs register
# by register with the RTL and the scan swap finds one flop a bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set options [list -top $top -ignore_assertions]
foreach module [setting SYNTH_BLACKBOXES none] {
    if {$module ne "none"} { lappend options -blackbox $module }
}
foreach define [setting SYNTH_DEFINES none] {
    if {$define ne "none"} { lappend options -define $define }
}
read_rtl {*}$options {*}[setting SYNTH_SOURCES]

# Read constraints
# The functional mode is built, with scan_en free as in the layout flow.
set ::sdc_mode func
set ::sdc_scan_free 1
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# Estimate for the layout
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04]]

# Build
synthesize -effort [setting SYNTH_EFFORT medium]

# Write netlist and reports
write_netlist $netlist
write_register_record $reports/registers.tsv
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
report_results
puts "synthesis of $top done"
