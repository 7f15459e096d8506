# Top pin placement

dict with geometry {}
set block [ord::get_db_block]

# Sample pins under their tile columns
# Lane i lies under column i/8, with its eight input bits beside its ten output bits.
set slot [expr {$tile_width / (8 * 18)}]
for {set lane 0} {$lane < 32} {incr lane} {
    set names {}
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend names "in_data\[[expr {8 * $lane + $bit}]\]"
    }
    for {set bit 0} {$bit < 10} {incr bit} {
        lappend names "out_data\[[expr {10 * $lane + $bit}]\]"
    }
    set x [expr {$side + ($lane / 8) * $pitch_x + (($lane % 8) * 18 + 0.5) * $slot}]
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
        set x [expr {$x + $slot}]
    }
}

# Clock, reset, valid and ring pins in the middle channel
# clk takes the middle, under the trunk of the clock tree, and the others spread out on both sides.
set middle [expr {$side + 2 * $pitch_x - $channel_x / 2}]
set west_names {rst_n scan_en in_valid out_valid ring_clk ring_rst_n}
foreach bit {0 1 2 3} {
    lappend west_names "ring_id\[$bit\]"
}
set east_names {ring_in_valid}
foreach bit {0 1 2 3 4 5 6 7} {
    lappend east_names "ring_in_data\[$bit\]"
}
lappend east_names ring_out_valid
foreach bit {0 1 2 3 4 5 6 7} {
    lappend east_names "ring_out_data\[$bit\]"
}
set step [expr {($channel_x / 2 - 0.2) / max([llength $west_names], [llength $east_names])}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary
set offset $step
foreach name $west_names {
    place_pin -pin_name $name -layer M5 -location [list [expr {$middle - $offset}] 0] -force_to_die_boundary
    set offset [expr {$offset + $step}]
}
set offset $step
foreach name $east_names {
    place_pin -pin_name $name -layer M5 -location [list [expr {$middle + $offset}] 0] -force_to_die_boundary
    set offset [expr {$offset + $step}]
}

# Tile scan chains beside their rows
# Row r's chains of columns 0 and 1 leave on the west edge, those of columns 2 and 3 on the east.
proc top_place_scan {chains x y0 y1} {
    set step [expr {($y1 - $y0) / (2 * [llength $chains])}]
    set y [expr {$y0 + $step / 2}]
    foreach chain $chains {
        foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
            set y [expr {$y + $step}]
        }
    }
}

for {set row 0} {$row < $iterations} {incr row} {
    set y0 [expr {$strip + $row * $pitch_y}]
    set y1 [expr {$y0 + $tile_height}]
    set west {}
    set east {}
    for {set chain 0} {$chain < 20} {incr chain} {
        lappend west [expr {40 * $row + $chain}]
        lappend east [expr {40 * $row + 20 + $chain}]
    }
    top_place_scan $west 0 $y0 $y1
    top_place_scan $east $width $y0 $y1
}

# Top chains beside the south strip
set first [expr {40 * $iterations}]
set west [list $first [expr {$first + 1}] [expr {$first + 2}] [expr {$first + 3}] [expr {$first + 8}]]
set east [list [expr {$first + 4}] [expr {$first + 5}] [expr {$first + 6}] [expr {$first + 7}] [expr {$first + 9}]]
top_place_scan $west 0 1.5 [expr {$strip - 1.5}]
top_place_scan $east $width 1.5 [expr {$strip - 1.5}]

# Check that every signal pin has a place
set loose {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend loose [$bterm getName]
    }
}
if {[llength $loose]} {
    error "pins.tcl: [llength $loose] pins have no place, first [lindex $loose 0]"
}
puts "top pins: [llength [$block getBTerms]] placed"
