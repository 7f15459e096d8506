# Final timing of one corner and mode

# The layout tool times output ports against their reference pin's early clock arrival, and
# sign-off against its late one, which put the flow's output paths up to 30 ps below sign-off's.
# The final figures are therefore taken here, from the DEF and the flow's SPEF, one corner and
# one mode a session, as sign-off reads them.
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set prefix "$::env(TIMING_LABEL) timing $corner $mode"
foreach lef $::env(TIMING_LEFS) { read_lef $lef }
foreach lib $::env(TIMING_LIBS_$corner) { read_liberty $lib }
read_def $::env(TIMING_DEF)

# Read the parasitics on both sides of the constraints
# The port budgets count from the register nearest the mean clock arrival, which needs the
# parasitics, and the loads that the constraints set are timed once the SPEF is read again.
read_spef $::env(TIMING_SPEF)
set ::sdc_mode $mode
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

# Report the worst paths and the electrical checks
set reports $::env(TIMING_REPORTS)/$corner.$mode
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold.rpt
set counts {}
foreach check {max_slew max_capacitance} {
    with_output_to_variable text { report_check_types -$check -violators }
    lappend counts [regexp -all {\(VIOLATED\)} $text]
}
puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, slew violations %d, capacitance violations %d" \
    $prefix [worst_slack -max] [total_negative_slack -max] [worst_slack -min] {*}$counts]
