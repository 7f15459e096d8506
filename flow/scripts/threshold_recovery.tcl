# Threshold recovery on a routed database

# Worst setup slack over a cell's outputs
proc recovery_slack {cell} {
    set slacks {}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne ""} { lappend slacks $slack }
    }
    if {$slacks eq {}} { return "" }
    return [tcl::mathfunc::min {*}$slacks]
}

# Step logic cells up one threshold class where setup allows
# The three classes of a cell share one footprint and pin layout, so a swap moves nothing and
# changes no wire. A cell steps up only while its worst setup slack after the step, which covers
# every path through it, stays at or above the margin. The worst slack of the whole layout can
# still end a few ps under the margin, so the final timing decides. Registers, clock gates and
# the clock network keep their class, which sets the latency and hold of the tree. Two passes
# let a cell go from SLVT to RVT.
proc threshold_recovery {prefix margin} {
    set block [ord::get_db_block]
    set before [dict create setup [worst_slack -max] hold [worst_slack -min]]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName]]} continue
        if {[$master isSequential] || [$master isFiller] || [$master getType] ne "CORE"} continue
        set driven 0
        set clock 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            incr driven
            if {[[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {$driven == 0 || $clock} continue
        lappend candidates [$inst getName]
    }

    set stepped [dict create SL 0 L 0]
    set kept 0
    foreach pass {1 2} {
        foreach name $candidates {
            set cell [get_cells $name]
            set master [get_property $cell ref_name]
            if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem class]} continue
            set slack [recovery_slack $cell]
            if {$slack eq "" || $slack < $margin} continue
            replace_cell $cell ${stem}[expr {$class eq "SL" ? "L" : "R"}]
            if {[recovery_slack $cell] < $margin} {
                replace_cell $cell $master
                incr kept
            } else {
                dict incr stepped $class
            }
        }
    }

    puts [format "%s threshold recovery: %d candidates, %d steps from SLVT, %d from LVT, %d kept by slack" \
        $prefix [llength $candidates] [dict get $stepped SL] [dict get $stepped L] $kept]
    puts [format "%s threshold recovery: setup WNS %.1f ps before, %.1f ps after; hold WNS %.1f ps before, %.1f ps after" \
        $prefix [dict get $before setup] [worst_slack -max] [dict get $before hold] [worst_slack -min]]
}
