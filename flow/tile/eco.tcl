# Tile ECO

set flow [file dirname [info script]]
source $flow/open.tcl
source $flow/../scripts/extraction.tcl
source $flow/../scripts/eco_repair.tcl
source $flow/../scripts/threshold_recovery.tcl
read_db $::env(TILE_BUILD)/route.odb
set ::clock_tree_built 1
read_tile_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(TILE_DONT_USE)
set_routing_layers -signal $::env(TILE_ROUTE_LAYERS) -clock $::env(TILE_CLOCK_LAYERS)

# Repair the last violations on the routed tile
# The tile is repaired where sign-off's timing of the routed tile leaves less than 5 ps of setup
# or 2 ps of hold, which covers the change that routing the repaired nets brings.
set ::env(ROUTE_DRC_REPORT) $::env(TILE_BUILD)/reports/route_drc.rpt
set ::env(ECO_DRC_REPORT) $::env(TILE_BUILD)/reports/eco_drc.rpt
eco_repair "tile eco" $::env(TILE_BUILD)/logs/timing_route.log $::env(TILE_BUILD)/route.spef \
    $::env(TILE_BUILD)/eco.spef $corners 5 2 [split $::env(TILE_ROUTE_LAYERS) -]

# Step logic up a threshold class where setup allows, for power
threshold_recovery "tile eco" $::env(TILE_RECOVERY_MARGIN)

# Bring the port registers' clock arrivals together
# The tree builder balances the branches behind the stage clock gates only to about 10 ps, while
# the tile budgets hold the port registers within 10 ps. A leaf buffer whose port registers arrive
# more than 2 ps after the mean of all port registers steps down a threshold class, and one whose
# port registers arrive that much before it steps up. The classes share one footprint.
set trim_ps 2.0
set leaves {}
set port_times {}
foreach port [get_ports *] {
    if {[regexp {^(clk|scan_en|scan_in|scan_out|tile_first)} [get_full_name $port]]} continue
    if {[get_property $port direction] eq "input"} {
        set pins [lmap pin [get_fanout -from $port -endpoints_only] {
            if {[get_property $pin direction] ne "input"} continue
            get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK
        }]
    } else {
        set pins [lmap pin [get_fanin -to $port -startpoints_only] {
            if {![get_property $pin is_register_clock]} continue
            set pin
        }]
    }
    foreach pin $pins {
        if {$pin eq "" || [dict exists $port_times [get_full_name $pin]]} continue
        set time [slow_latency $pin]
        dict set port_times [get_full_name $pin] $time
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $time
    }
}
set mean [expr {[tcl::mathop::+ {*}[dict values $port_times]] / [dict size $port_times]}]
set stepped 0
dict for {leaf times} $leaves {
    set master [get_property [get_cells $leaf] ref_name]
    if {![string match clkbuf* $leaf] || ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem class]} continue
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    if {$offset > $trim_ps && $class ne "SL"} {
        replace_cell [get_cells $leaf] ${stem}[dict get {L SL R L} $class]
        incr stepped
    } elseif {$offset < -$trim_ps && $class ne "R"} {
        replace_cell [get_cells $leaf] ${stem}[dict get {L R SL L} $class]
        incr stepped
    }
}
puts [format "tile eco: %d of %d leaf buffers of port registers changed class, about a mean of %.1f ps" \
    $stepped [dict size $leaves] $mean]
report_tile_latency eco
report_tile_stage eco
write_db $::env(TILE_BUILD)/eco.odb
