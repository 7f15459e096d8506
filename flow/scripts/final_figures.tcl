# Final stage figures

# Print the counts that CI holds to zero, as one summary line each
proc report_final_figures {prefix sdc_file} {
    set block [ord::get_db_block]

    # Count endpoints without a timing check
    # An endpoint that only a path-delay exception bounds, such as a reset synchronizer's first
    # stage behind its asynchronous input, is listed by the check but has a finite slack.
    sta::redirect_string_begin
    check_setup -unconstrained_endpoints -verbose
    set text [sta::redirect_string_end]
    set listed 0
    if {[regexp {(\d+) unconstrained endpoint} $text -> count]} { set listed $count }
    set unconstrained 0
    set bounded 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "*unconstrained endpoint*" $name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {![llength $pin]} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6} { incr bounded } else { incr unconstrained }
    }
    if {$unconstrained + $bounded != $listed} {
        error "final_figures.tcl: read [expr {$unconstrained + $bounded}] of the $listed unconstrained endpoints listed"
    }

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

    puts [format "%s unconstrained endpoints %d, unmatched constraints %d, endpoints bounded by an exception alone %d" \
        $prefix $unconstrained $unmatched $bounded]
    puts [format "%s unconnected supply pins %d, unrouted nets %d" $prefix $unconnected $unrouted]
}
