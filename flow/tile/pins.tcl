# Tile pin plan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set side $::env(TILE_SIDE)
set corner 1.0
set depth 0.24

# Bits of a port, lowest first
proc port_bits {name} {
    set bits {}
    set width [llength [get_ports -quiet "$name\[*\]"]]
    if {$width == 0} {
        if {[llength [get_ports -quiet $name]] != 1} { error "pins.tcl: no port $name" }
        return [list $name]
    }
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Tracks of a layer in um, across its direction
proc layer_tracks {layer axis} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    lmap track $tracks { expr {double($track) / $::dbu} }
}

# Take the free track nearest to a position
proc take_track {pool position} {
    upvar $pool tracks
    set best -1
    set distance 1e9
    set index 0
    foreach track $tracks {
        if {abs($track - $position) < $distance} {
            set distance [expr {abs($track - $position)}]
            set best $index
        }
        incr index
    }
    if {$best < 0} { error "pins.tcl: no free track left near $position um" }
    set track [lindex $tracks $best]
    set tracks [lreplace $tracks $best $best]
    return $track
}

# Spread pins evenly over a stretch and snap them to free tracks
proc spread {pool names low high} {
    upvar $pool tracks
    set count [llength $names]
    set step [expr {($high - $low) / $count}]
    set places {}
    set index 0
    foreach name $names {
        dict set places $name [take_track tracks [expr {$low + ($index + 0.5) * $step}]]
        incr index
    }
    return $places
}

# Free M5 tracks on the north and south edges
# A track within 0.1 um of a supply strap is taken out, so that no pin blocks a strap.
set blocked {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            lappend blocked [expr {[$box xMin] / double($dbu) - 0.1}] [expr {[$box xMax] / double($dbu) + 0.1}]
        }
    }
}
set vertical {}
foreach x [layer_tracks M5 x] {
    if {$x < $corner || $x > $side - $corner} continue
    set free 1
    foreach {low high} $blocked {
        if {$x >= $low && $x <= $high} { set free 0; break }
    }
    if {$free} { lappend vertical $x }
}
puts "tile pins: [llength $vertical] free M5 tracks on the north and south edges"

# Control group at the middle of the south edge
# clk takes the track nearest the middle, with one empty control step on either side. The other
# controls follow outward, four tracks apart.
set control_west [list]
foreach chain {0 1 2 3 4} { lappend control_west "scan_in\[$chain\]" "scan_out\[$chain\]" }
lappend control_west scan_en tile_first rst_n bypass
set control_east [port_bits gain]
foreach chain {5 6 7 8 9} { lappend control_east "scan_in\[$chain\]" "scan_out\[$chain\]" }
set step [expr {4 * 0.048}]
set middle [expr {$side / 2.0}]
set south [dict create clk [take_track vertical $middle]]
set position [dict get $south clk]
foreach name [lreverse $control_west] {
    set position [expr {$position - ($name eq "bypass" ? 2 : 1) * $step}]
    dict set south $name [take_track vertical $position]
}
set control_low [expr {$position - 1.0}]
set position [dict get $south clk]
foreach name $control_east {
    set position [expr {$position + ($name eq "gain\[0\]" ? 2 : 1) * $step}]
    dict set south $name [take_track vertical $position]
}
set control_high [expr {$position + 1.0}]

# Data pins on the south edge
# Each bit keeps raw_in, clean_in and return_out side by side, lanes 0 to 3 west of the controls
# and lanes 4 to 7 east of them, lane 0 at the west.
set raw_in [port_bits raw_in]
set clean_in [port_bits clean_in]
set return_out [port_bits return_out]
set half [expr {[llength $raw_in] / 2}]
foreach {first last low high} [list 0 [expr {$half - 1}] $corner $control_low \
        $half [expr {[llength $raw_in] - 1}] $control_high [expr {$side - $corner}]] {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names [lindex $raw_in $bit] [lindex $clean_in $bit] [lindex $return_out $bit]
    }
    set south [dict merge $south [spread vertical $names $low $high]]
}

# North edge mirrors the south
set north {}
foreach {south_port north_port} {raw_in raw_out clean_in clean_out return_out return_in} {
    foreach from [port_bits $south_port] to [port_bits $north_port] {
        dict set north $to [dict get $south $from]
    }
}

# West edge, and the east edge mirroring it
# Each exchange bit keeps its input and output side by side, the real parts from the south and
# the power sums above them.
set horizontal [lmap y [layer_tracks M4 y] { if {$y < $corner || $y > $side - $corner} continue; set y }]
set west_names {}
foreach {input output} {west_real_in west_real_out west_sum_in west_sum_out} {
    foreach in_bit [port_bits $input] out_bit [port_bits $output] { lappend west_names $in_bit $out_bit }
}
set west [spread horizontal $west_names $corner [expr {$side - $corner}]]
set east {}
foreach {west_port east_port} {west_real_in east_real_out west_real_out east_real_in
        west_sum_in east_sum_out west_sum_out east_sum_in} {
    foreach from [port_bits $west_port] to [port_bits $east_port] {
        dict set east $to [dict get $west $from]
    }
}

# Place
dict for {name x} $south {
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$depth / 2}]] -pin_size [list 0.024 $depth]
}
dict for {name x} $north {
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$side - $depth / 2}]] -pin_size [list 0.024 $depth]
}
dict for {name y} $west {
    place_pin -pin_name $name -layer M4 -location [list [expr {$depth / 2}] $y] -pin_size [list $depth 0.024]
}
dict for {name y} $east {
    place_pin -pin_name $name -layer M4 -location [list [expr {$side - $depth / 2}] $y] -pin_size [list $depth 0.024]
}

# Check that every signal port has its pin
set placed [expr {[dict size $south] + [dict size $north] + [dict size $west] + [dict size $east]}]
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
}
puts "tile pins: $placed of $ports ports placed, south [dict size $south], north [dict size $north], west [dict size $west], east [dict size $east]"
if {$placed != $ports} { error "pins.tcl: $placed pins placed for $ports ports" }
