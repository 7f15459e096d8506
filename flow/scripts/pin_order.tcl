# Pin order file

# Read the layout
set design $::env(PINS_DESIGN)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef $::env(PINS_LEFS) { read_lef $lef }
    read_def $design
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts "pin order: [$block getName] from $design"

# Read the sample buses
# Each rule is {bus edge bits-per-lane first-lane}: bit b of the bus belongs to lane
# first + b / bits, and every bit must lie on that edge.
set buses {}
foreach rule $::env(PINS_BUSES) {
    lassign $rule bus edge bits first
    if {$edge ni {south east north west}} {
        error "pin_order.tcl: bus $bus names no edge of the block ($edge)"
    }
    dict set buses $bus [list $edge $bits $first 0]
}
set ordered $::env(PINS_ORDERED)

# Find the edge, layer and centre of every signal pin
# A pin belongs to the edge that its shapes touch. One that touches none, or two at a corner,
# cannot be placed on an edge and fails the file.
set problems {}
set rows {}
set supplies 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        incr supplies
        continue
    }
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
        lappend problems "$name has no placed pin"
        continue
    }
    set edges {}
    foreach box $boxes {
        set touched {}
        if {[$box yMin] == [$die yMin]} { lappend touched south }
        if {[$box xMax] == [$die xMax]} { lappend touched east }
        if {[$box yMax] == [$die yMax]} { lappend touched north }
        if {[$box xMin] == [$die xMin]} { lappend touched west }
        lappend edges $touched
    }
    set box [lindex $boxes 0]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu}]
    set edge [lindex $edges 0]
    if {[llength $edge] != 1 || [llength [lsort -unique $edges]] != 1} {
        lappend problems [format "%s at (%.3f, %.3f) um lies on no single edge (touches: %s)" \
            $name $x $y [expr {[llength [join $edges]] ? [join [lsort -unique [join $edges]] ", "] : "none"}]]
        continue
    }

    # Give a sample bit its lane, and hold it to its edge
    set lane ""
    set bus ""
    set bit ""
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit] && [dict exists $buses $bus]} {
        lassign [dict get $buses $bus] expected bits first count
        dict set buses $bus [list $expected $bits $first [incr count]]
        set lane [expr {$first + $bit / $bits}]
        if {$edge ne $expected} {
            lappend problems [format "%s at (%.3f, %.3f) um is on the %s edge, not the %s" $name $x $y $edge $expected]
        }
    } else {
        set bus ""
    }
    set position [expr {$edge in {south north} ? $x : $y}]
    lappend rows [list $edge $position $name [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] $x $y $lane $bus $bit]
}

# Check that every bus rule met its pins
dict for {bus rule} $buses {
    if {[lindex $rule 3] == 0} { lappend problems "bus $bus has no pins" }
}

# Sort each edge and check the lane order
# Along an ordered edge the lanes of the sample pins never fall, and each bus's bits rise.
set order {}
set counts {}
foreach edge {south east north west} {
    set along [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]]
    dict set counts $edge [llength $along]
    set last_lane ""
    set last_bit {}
    set index 0
    foreach row $along {
        lassign $row - - name - - - - lane bus bit
        lappend order [linsert $row 1 $index]
        incr index
        if {$edge ni $ordered || $lane eq ""} continue
        if {$last_lane ne "" && $lane < $last_lane} {
            lappend problems "$name (lane $lane) stands after lane $last_lane on the $edge edge"
        }
        if {[dict exists $last_bit $bus] && $bit < [dict get $last_bit $bus]} {
            lappend problems "$name stands after $bus\[[dict get $last_bit $bus]\] on the $edge edge"
        }
        set last_lane $lane
        dict set last_bit $bus $bit
    }
}
puts [format "pin order: %d signal pins, south %d, east %d, north %d, west %d, %d supply pins left to the LEF" \
    [llength $rows] {*}[dict values $counts] $supplies]

# Stop on any pin out of place
if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] { puts "pin order: $problem" }
    error "pin_order.tcl: [llength $problems] pins out of place"
}
puts "pin order: sample pins on their edges, in lane order on [join $ordered { and }]"

# Write the file
set file [open $::env(PINS_FILE) w]
puts $file "edge,order,pin,direction,layer,x_um,y_um,lane"
foreach row $order {
    lassign $row edge index - name direction layer x y lane
    puts $file [format "%s,%d,%s,%s,%s,%.4f,%.4f,%s" $edge $index $name $direction $layer $x $y $lane]
}
close $file
puts "pin order: [llength $order] pins written to $::env(PINS_FILE)"
