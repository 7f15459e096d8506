# ECO repair on a routed database

# Collect the figures that the ECO must bring to zero or above
proc eco_figures {} {
    set figures [dict create setup [worst_slack -max] tns [total_negative_slack -max] hold [worst_slack -min]]
    foreach check {max_slew max_capacitance} {
        with_output_to_variable text { report_check_types -$check -violators }
        dict set figures $check [regexp -all {\(VIOLATED\)} $text]
    }
    return $figures
}

proc eco_report {prefix label figures} {
    puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, slew violations %d, capacitance violations %d" \
        $prefix $label [dict get $figures setup] [dict get $figures tns] [dict get $figures hold] \
        [dict get $figures max_slew] [dict get $figures max_capacitance]]
}

# Read the worst figures of the routed layout's timing, one line a corner and mode
proc eco_signoff_figures {log} {
    set file [open $log]
    set lines [split [string trim [read $file]] \n]
    close $file
    set figures [dict create setup 1e9 hold 1e9 max_slew 0 max_capacitance 0]
    foreach line $lines {
        if {![regexp {setup WNS (-?[0-9.]+) ps, TNS (-?[0-9.]+) ps, hold WNS (-?[0-9.]+) ps, slew violations (\d+), capacitance violations (\d+)} \
                $line -> setup tns hold slew capacitance]} {
            error "eco_repair.tcl: unread line in $log: $line"
        }
        dict set figures setup [expr {min([dict get $figures setup], $setup)}]
        dict set figures hold [expr {min([dict get $figures hold], $hold)}]
        dict set figures max_slew [expr {max([dict get $figures max_slew], $slew)}]
        dict set figures max_capacitance [expr {max([dict get $figures max_capacitance], $capacitance)}]
    }
    if {[llength $lines] != 6} { error "eco_repair.tcl: $log has [llength $lines] lines, not 6" }
    return $figures
}

# Record each cell's master and place, and each net's pins
proc eco_snapshot {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return [list $cells $nets]
}

# Repair on the extracted layout, legalize the changed cells and route the changed nets again
# Unchanged cells are locked while the placer legalizes, so that only new and resized cells move.
# Design repair runs only where sign-off's timing finds slew or capacitance violations: on a
# routed layout without them it split long nets that routing had sized for, such as a wrap of the
# derivative, which lost 148 ps of setup.
# The router's violations go to ECO_DRC_REPORT, which is the routing stage's report
# (ROUTE_DRC_REPORT) when nothing needs repair.
# Whether to repair is decided on the routed layout's timing as sign-off reads it (routed_timing),
# because the layout tool times output ports up to 30 ps tighter and would repair paths that
# sign-off passes. The repair then reads the routed layout's SPEF from the same extraction; the
# figures after it come from the layout tool's own extraction and are a guide only.
proc eco_repair {prefix routed_timing routed_spef spef corners setup_margin hold_margin layers} {
    set block [ord::get_db_block]
    set signoff [eco_signoff_figures $routed_timing]
    puts [format "%s before, as sign-off times it: setup WNS %.1f ps, hold WNS %.1f ps, slew violations %d, capacitance violations %d" \
        $prefix [dict get $signoff setup] [dict get $signoff hold] [dict get $signoff max_slew] [dict get $signoff max_capacitance]]
    foreach corner $corners { read_spef -corner $corner $routed_spef }
    set before [eco_figures]
    eco_report $prefix before $before
    if {[dict get $signoff setup] >= $setup_margin && [dict get $signoff hold] >= $hold_margin &&
        [dict get $signoff max_slew] == 0 && [dict get $signoff max_capacitance] == 0} {
        puts "$prefix: nothing to repair, with $setup_margin ps of setup and $hold_margin ps of hold in hand"
        file copy -force $::env(ROUTE_DRC_REPORT) $::env(ECO_DRC_REPORT)
        return
    }

    lassign [eco_snapshot $block] cells nets
    global_route -start_incremental
    if {[dict get $signoff max_slew] > 0 || [dict get $signoff max_capacitance] > 0} {
        repair_design
    }
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin

    set locked {}
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [lindex $now 0]} { incr changed }
        if {[dict exists $cells $name] && [dict get $cells $name] eq $now && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Remove the wires of every net whose pins changed or whose cells moved
    set moved [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            dict set moved $name 1
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
        set touched [expr {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne $pins}]
        foreach pin $pins { if {[dict exists $moved [lindex $pin 0]]} { set touched 1 } }
        if {$touched} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "$prefix: $changed cells added or resized, [dict size $moved] added or moved, $rerouted nets to route again"

    global_route -end_incremental
    detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
        -output_drc $::env(ECO_DRC_REPORT)
    extract_layout $spef $corners
    eco_report $prefix "after, own extraction" [eco_figures]
}
