# Top placement

set here [file dirname [info script]]
source [file join $here open.tcl]

read_db $::env(TOP_BUILD)/spares.odb
read_top_constraints
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_dont_use $::env(TOP_DONT_USE)

# Place for the scan stitch
# A placement by wire length alone gives the flops the places that the chains follow.
global_placement -density $::env(TOP_PLACE_DENSITY)

# Stitch the top's own chains by location
# The stitch takes every register of its clock, so the tiles, whose chains are wired in the RTL,
# are taken off the clock while it runs and put back after. Every flop of the top is a scan flop
# by now, the reset synchronizers' included.
source [file join $here .. scripts scan_stitch.tcl]
set block [ord::get_db_block]
set detached {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set clock_pin [$inst findITerm clk]
        lappend detached $clock_pin [$clock_pin getNet]
        $clock_pin disconnect
    } elseif {[string match DFF* [$master getName]]} {
        error "place.tcl: [$inst getName] is a flop without scan"
    }
}
set first [expr {10 * [llength $detached] / 2}]
scan_stitch -clock clk -chains $::env(TOP_CORE_CHAINS) -first $first -max_flops $::env(TOP_CHAIN_MAX) \
    -through_inverters 1
scan_stitch -clock ring_clk -chains $::env(TOP_RING_CHAINS) -first [expr {$first + $::env(TOP_CORE_CHAINS)}] \
    -max_flops $::env(TOP_CHAIN_MAX) -through_inverters 1
foreach {clock_pin net} $detached { $clock_pin connect $net }

# Check that no chain ends on a synchronizer's first stage
for {set chain $first} {$chain < $first + $::env(TOP_CORE_CHAINS) + $::env(TOP_RING_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *first_stage* [[$iterm getInst] getName]]} {
            error "place.tcl: chain $chain ends on [[$iterm getInst] getName]"
        }
    }
}

# Place for timing
# The placer's own buffering is left out (-keep_resize_below_overflow 0): with the tiles' timing
# views it added 5,000 buffers that repair then mostly replaced.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(TOP_PLACE_DENSITY)
report_top_stage global_place

# Buffer the ports and repair slew, load and fan-out
estimate_parasitics -placement
set_max_fanout $::env(TOP_MAX_FANOUT) [current_design]
buffer_ports
repair_design -max_wire_length 60
detailed_placement
report_top_stage resized

# Repair setup, then legalize again
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement

report_top_stage place
write_db $::env(TOP_BUILD)/place.odb
write_def $::env(TOP_BUILD)/place.def
