# Final stage figures

# Print the counts that CI holds to zero, as one summary line each
proc report_final_figures {prefix sdc_file} {
    set block [ord::get_db_block]

    # Count endpoints without a timing check
    sta::redirect_string_begin
    check_setup -unconstrained_endpoints -verbose
    set text [sta::redirect_string_end]
    set unconstrained 0
    if {[regexp {(\d+) unconstrained endpoint} $text -> count]} { set unconstrained $count }

    # Count constraint objects that match nothing, by reading the constraints again
    sta::redirect_string_begin
    read_sdc $sdc_file
    set text [sta::redirect_string_end]
    set unmatched [regexp -all -line {not found|matches nothing|no objects} $text]

    # Count supply pins without a net
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr unconnected
            }
        }
    }

    # Count signal nets with two or more pins and no wire
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }

    puts [format "%s unconstrained endpoints %d, unmatched constraints %d" $prefix $unconstrained $unmatched]
    puts [format "%s unconnected supply pins %d, unrouted nets %d" $prefix $unconnected $unrouted]
}
