# Spare cell groups

# Cells of one group, in two rows
# The kit has no two-input multiplexer, so AO22 with one of the inverters stands in for one. The
# flop is the design's own scan flop and class, so that a new register can join a chain.
set spare_group_rows {
    {TIELOx1_ASAP7_75t_L INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx4_ASAP7_75t_L NAND2x1_ASAP7_75t_L
     NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L
     AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L}
    {TIELOx1_ASAP7_75t_L XOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_L AO22x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L
     OAI21x1_ASAP7_75t_L SDFHx1_ASAP7_75t_R}
}

# A compact group, for a partition whose logic is spread thin
# One cell of each function at the smallest drive: one XOR2 (an XNOR2 is the XOR2 and the
# inverter), no AOI22 or OAI22 (AO22 and the two 21 gates serve), and the same flop. A group is
# 1.27 um2, 58% of the full group, so that the same spare area gives 1.7 times as many groups.
set spare_compact_rows {
    {TIELOx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L
     AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L XOR2xp5_ASAP7_75t_L AOI21xp5_ASAP7_75t_L}
    {TIELOx1_ASAP7_75t_L AO22x1_ASAP7_75t_L OAI21xp5_ASAP7_75t_L SDFHx1_ASAP7_75t_R}
}

# Find the row pieces that hold an x span at a y
proc spare_row_at {rows y x0 x1} {
    foreach row $rows {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} { return $row }
    }
    return NULL
}

proc spare_overlaps {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
    }
    return 0
}

# Place one group of spare cells at each centre, fixed, before the design's cells are placed
# Every spare input is tied low through the tie cell of its row, and outputs stay open. The flop
# takes the clock and the scan enable, so that it is clocked and joins a chain like every other
# flop, and its data input is tied low. Cells and tie nets are marked do-not-touch, so that
# repair, timing ECO and threshold recovery leave them as they are. The flop is not marked,
# because the chain stitch and the clock tree connect it.
proc spare_groups {prefix centres clock_net enable_net} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows [$block getRows]
    set site_width [[lindex $rows 0] getSpacing]
    set row_height [[[lindex $rows 0] getBBox] dy]

    # Collect what is placed already
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Row lengths of the group
    set lengths {}
    foreach cells $::spare_group_rows {
        set length 0
        foreach name $cells {
            set master [[ord::get_db] findMaster $name]
            if {$master eq "NULL"} { error "spare_groups: no cell $name in the kit" }
            incr length [$master getWidth]
        }
        lappend lengths $length
    }
    set width [tcl::mathfunc::max {*}$lengths]
    set height [expr {[llength $::spare_group_rows] * $row_height}]

    set group 0
    foreach centre $centres {
        lassign $centre cx cy
        set cx [expr {round($cx * $dbu)}]
        set cy [expr {round($cy * $dbu)}]

        # Search outwards from the centre for a free place on whole rows and sites
        set found 0
        for {set step 0} {$step < 400 && !$found} {incr step} {
            set dx [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
            foreach dy [list 0 [expr {-2 * $row_height}] [expr {2 * $row_height}]] {
                set y0 [expr {$cy - $height / 2 + $dy}]
                set row [lindex $rows 0]
                set origin [[$row getBBox] yMin]
                set y0 [expr {$origin + round(double($y0 - $origin) / $row_height) * $row_height}]
                set x0 [expr {$cx - $width / 2 + $dx}]
                set x0 [expr {[[$row getBBox] xMin] + round(double($x0 - [[$row getBBox] xMin]) / $site_width) * $site_width}]
                set x1 [expr {$x0 + $width}]
                set pieces {}
                for {set r 0} {$r < [llength $::spare_group_rows]} {incr r} {
                    lappend pieces [spare_row_at $rows [expr {$y0 + $r * $row_height}] $x0 $x1]
                }
                if {"NULL" in $pieces} continue
                if {[spare_overlaps $boxes $x0 $y0 $x1 [expr {$y0 + $height}]]} continue
                set found 1
                break
            }
        }
        if {!$found} { error "spare_groups: no free place for group $group near $centre" }

        # Create the cells row by row, each row with its own tie
        set r 0
        set index 0
        foreach cells $::spare_group_rows piece $pieces {
            set x $x0
            set y [expr {$y0 + $r * $row_height}]
            set tie_net [odb::dbNet_create $block ${prefix}${group}_tie_$r]
            foreach name $cells {
                set master [[ord::get_db] findMaster $name]
                set inst [odb::dbInst_create $block $master ${prefix}${group}_${index}_[regsub {_ASAP7_75t_\w+$} $name {}]]
                $inst setOrient [$piece getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                incr x [$master getWidth]
                incr index
                foreach iterm [$inst getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    if {[$iterm isOutputSignal]} {
                        if {[string match TIELO* $name]} { $iterm connect $tie_net }
                        continue
                    }
                    if {![$iterm isInputSignal]} continue
                    switch $pin {
                        CLK { $iterm connect $clock_net }
                        SE { $iterm connect $enable_net }
                        SI {}
                        default { $iterm connect $tie_net }
                    }
                }
            }
            lappend boxes [list $x0 $y [expr {$x0 + $width}] [expr {$y + $row_height}]]
            incr r
        }
        incr group
    }

    # Join the rails, then freeze the cells and tie nets
    global_connect
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        if {![string match ${prefix}* [$inst getName]]} continue
        set master [$inst getMaster]
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {![$master isSequential]} { $inst setDoNotTouch 1 }
    }
    foreach net [$block getNets] {
        if {[string match ${prefix}*_tie_* [$net getName]]} { $net setDoNotTouch 1 }
    }
    return [list $group $cells $area]
}
