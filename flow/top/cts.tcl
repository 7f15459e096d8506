# Top clock tree

set here [file dirname [info script]]
source [file join $here open.tcl]
source [file join $here .. scripts top_geometry.tcl]

read_db $::env(TOP_BUILD)/place.odb
read_top_constraints
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [top_geometry]
dict with geometry {}
set buffer [[ord::get_db] findMaster $::env(TOP_TREE_BUFFER)]

# Add one buffer of the tree at a point and return the net that it drives
proc tree_buffer {name x y input} {
    global block dbu buffer
    set inst [odb::dbInst_create $block $buffer $name]
    $inst setLocation [expr {round($x * $dbu) - [$buffer getWidth] / 2}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Take every sink off the clock net
set root [[$block findBTerm clk] getNet]
set tile_pins {}
set register_pins {}
foreach iterm [$root getITerms] {
    if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster ssbic_tile]} {
        dict set tile_pins [[$iterm getInst] getName] $iterm
    } else {
        lappend register_pins $iterm
    }
    $iterm disconnect
}
puts "top tree: [dict size $tile_pins] tile clock pins, [llength $register_pins] other sinks"

# Trunk up the middle channel
# A row's channel is the one under it, where its tiles' clock pins lie. The trunk splits in
# halves of the rows at their middle height, so that every row channel is reached at one length.
set middle [expr {$side + 2 * $pitch_x - $channel_x / 2}]
set rows {}
for {set row 0} {$row < $iterations} {incr row} {
    dict set rows $row [expr {$strip + $row * $pitch_y - $channel_y / 2}]
}
set base [tree_buffer clk_tree_root $middle 2.0 $root]

proc trunk {name input rows} {
    global middle
    set heights [dict values $rows]
    set y [expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2}]
    set net [tree_buffer $name $middle $y $input]
    if {[dict size $rows] == 1} {
        return [list [lindex [dict keys $rows] 0] $net]
    }
    set half [expr {([dict size $rows] + 1) / 2}]
    set lower [dict filter $rows script {row height} { expr {$row < [lindex [dict keys $rows] $half]} }]
    set upper [dict filter $rows script {row height} { expr {$row >= [lindex [dict keys $rows] $half]} }]
    return [concat [trunk ${name}0 $net $lower] [trunk ${name}1 $net $upper]]
}
set row_nets [trunk clk_tree_trunk $base $rows]

# H in each row channel to the four tiles' clock pins
set clock_pin [[[ord::get_db] findMaster ssbic_tile] findMTerm clk]
set pin_box [lindex [[lindex [$clock_pin getMPins] 0] getGeometry] 0]
set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set leaf_nets {}
foreach {row net} $row_nets {
    set y [dict get $rows $row]
    set pins {}
    dict for {name origin} $origins {
        lassign $origin x0 y0 tile_row column
        if {$tile_row == $row} { dict set pins $column [list $name [expr {$x0 + $pin_x}]] }
    }
    foreach {side_name columns} {west {0 1} east {2 3}} {
        set xs [lmap column $columns { lindex [dict get $pins $column] 1 }]
        set pair [tree_buffer clk_tree_row${row}_$side_name [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] $y $net]
        foreach column $columns {
            lassign [dict get $pins $column] name x
            set leaf [tree_buffer clk_tree_tile_${row}_$column $x [expr {$y - 1.0}] $pair]
            [dict get $tile_pins $name] connect $leaf
            lappend leaf_nets $leaf
        }
    }
}

# Branch for the top's own registers
# It leaves the root beside the trunk, and delay buffers at its start bring its registers to the
# tiles' latency: the tiles' clock pins plus their own pin to flop delay.
set branch [tree_buffer clk_tree_registers [expr {$middle - 2.0}] 4.0 $base]
foreach iterm $register_pins { $iterm connect $branch }
global_connect
detailed_placement

# Build the register branch and the ring clock
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [list [$branch getName] ring_clk] -buf_list $::env(TOP_CTS_BUFFERS) \
    -sink_clustering_size $::env(TOP_CTS_CLUSTER) {*}$::env(LAYOUT_CTS_OPTIONS)

# Read the constraints again behind the tree
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the register branch to the tiles' latency
# Buffers go in before the branch's first buffer while each one brings its registers' mean
# arrival nearer to the tiles' clock pins plus the tiles' own pin to flop delay. One that
# overshoots by more than it gains is taken out again.
proc mean_arrival {pins} {
    set times [lmap pin $pins { get_property $pin arrival_max_rise }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set leaf_pins [lmap net $leaf_nets { get_pins [[[lindex [$net getITerms] 0] getInst] getName]/Y }]
set register_clocks {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "ssbic_tile"} { lappend register_clocks $pin }
}
set target [expr {[mean_arrival $leaf_pins] + $::env(TOP_TILE_LATENCY)}]
set delay_master [[ord::get_db] findMaster $::env(TOP_DELAY_BUFFER)]
set head [$block findInst clk_tree_registers]
set added 0
while {[set early [expr {$target - [mean_arrival $register_clocks]}]] > 0 && $added < 40} {
    set input [[$head findITerm A] getNet]
    set inst [odb::dbInst_create $block $delay_master clk_tree_delay_$added]
    $inst setLocation {*}[$head getLocation]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_tree_delay_${added}_out]
    $net setSigType CLOCK
    [$head findITerm A] disconnect
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    [$head findITerm A] connect $net
    global_connect
    estimate_parasitics -placement
    if {[mean_arrival $register_clocks] - $target > $early} {
        [$head findITerm A] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        [$head findITerm A] connect $input
        estimate_parasitics -placement
        break
    }
    incr added
}
detailed_placement
estimate_parasitics -placement
puts [format "top tree: %d delay buffers, tiles' pins at %.1f ps, registers at %.1f ps against %.1f ps" \
    $added [mean_arrival $leaf_pins] [mean_arrival $register_clocks] $target]

# Repair hold and setup behind the tree
# Hold is repaired at both corners, scan shift paths included, since scan_en is free here.
repair_timing -hold
repair_timing -setup -skip_vt_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_top_tree cts
report_top_stage cts
write_db $::env(TOP_BUILD)/cts.odb
