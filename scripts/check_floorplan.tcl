# Floorplan and scan check

source [file join [file dirname [info script]] check_common.tcl]

set level [check_require CHECK_LEVEL]
if {$level ni {ssbic_tile ssbic}} {
    puts "FAIL inputs: CHECK_LEVEL is $level, not ssbic_tile or ssbic"
    exit 2
}
set block [check_read_layout [check_require CHECK_DATABASE] [check_env CHECK_LEFS]]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts [format "Level %s, die %.3f x %.3f um, %d instances" \
    $level $die_width $die_height [llength [$block getInsts]]]

set tech [[ord::get_db] getTech]
proc layer_number {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name"
    }
    return [$layer getRoutingLevel]
}

# Collect the signal pins
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [plain_name [$bterm getName]]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    if {![llength $boxes]} {
        dict set pins $name [dict create placed 0]
        continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge inside
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    }
    dict set pins $name [dict create placed 1 layer $layer x $x y $y edge $edge]
}
puts "[dict size $pins] signal pins"

proc pin {name} {
    if {![dict exists $::pins $name]} {
        error "no pin $name"
    }
    return [dict get $::pins $name]
}

# Tile instances of the top, by row and column
set tiles {}
set other_blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set name [plain_name [$inst getName]]
    if {[[$inst getMaster] getName] eq "ssbic_tile" &&
        [regexp {^g_row\[(\d+)\][./]g_col\[(\d+)\][./]u_tile$} $name -> row column]} {
        dict set tiles $row $column $inst
    } else {
        lappend other_blocks $name
    }
}
set iterations [dict size $tiles]

# Utilization
if {$level eq "ssbic_tile"} {
    check_run utilization {
        set cell_area 0.0
        set flops 0
        set scan_flops 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set type [$master getType]
            if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
                continue
            }
            if {[cell_role [$master getName]] eq "physical"} {
                continue
            }
            set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            switch [cell_role [$master getName]] {
                scan_flop {incr scan_flops}
                flop {incr flops}
            }
        }
        set core [$block getCoreArea]
        set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
        set utilization [expr {100.0 * $cell_area / $core_area}]
        # Taps and fill are left out, as in the starting utilization of 68% that sizes the tile.
        # Repair during placement adds a few points, so a placed tile may lie up to 4 points over.
        check_result utilization [expr {$utilization >= 66.0 && $utilization <= 72.0}] \
            [format "%.1f%% of %.0f um2 (%d scan flops, %d other flops)" \
                $utilization $core_area $scan_flops $flops] \
            "66% to 72% when placed, from 68% at the floorplan"
    }
}

# Outline
check_run outline {
    if {$level eq "ssbic_tile"} {
        set difference [expr {abs($die_width - $die_height) / max($die_width, $die_height)}]
        check_result outline [expr {$difference <= 0.01}] \
            [format "%.3f x %.3f um, sides differ by %.2f%%" $die_width $die_height [expr {100 * $difference}]] \
            "square within 1%"
    } else {
        set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
        check_result outline [expr {$aspect <= 1.2}] \
            [format "%.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect] "at most 1.2"
    }
}

# Routing layers
check_run layers {
    if {$level eq "ssbic_tile"} {
        set top_signal M5
        set supply_layers {M5}
    } else {
        set top_signal M7
        set supply_layers {M8 M9}
    }
    set problems {}

    # Router settings, from the environment or the flow's settings file
    # Every MAX_ROUTING_LAYER and every range of layers for routing (NAME_ROUTE_LAYERS = M2-M5,
    # NAME_CLOCK_LAYERS = M4-M5) counts by its highest layer.
    set settings {}
    if {[check_env MAX_ROUTING_LAYER] ne ""} {
        lappend settings MAX_ROUTING_LAYER [check_env MAX_ROUTING_LAYER]
    }
    set settings_file [check_env CHECK_SETTINGS]
    if {$settings_file ne ""} {
        set handle [open [check_require_file $settings_file]]
        foreach line [split [read $handle] \n] {
            if {[regexp {^\s*(?:export\s+)?(\w*(?:ROUTING_LAYER|ROUTE_LAYERS|CLOCK_LAYERS))\s*[:?]?=\s*(\S+)} $line -> name value]} {
                lappend settings $name $value
            }
        }
        close $handle
    }
    set setting ""
    foreach {name value} $settings {
        if {[string match MIN_* $name]} {
            continue
        }
        set highest [lindex [split $value -] end]
        if {[layer_number $highest] > [layer_number $top_signal]} {
            lappend problems "$name is $value"
        }
        if {$setting eq "" || [layer_number $highest] > [layer_number $setting]} {
            set setting $highest
        }
    }
    if {$setting eq ""} {
        lappend problems "no routing layer setting in the environment or CHECK_SETTINGS"
    }

    # Signal pins
    set high_pins 0
    dict for {name info} $pins {
        if {[dict get $info placed] && [layer_number [dict get $info layer]] > [layer_number $top_signal]} {
            incr high_pins
            if {$high_pins == 1} {
                lappend problems "pin $name on [dict get $info layer]"
            }
        }
    }
    if {$high_pins > 1} {
        lappend problems "$high_pins pins above $top_signal"
    }

    # Supply wires
    set supply_seen {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    set layer [$wire getTechLayer]
                    if {[$layer getType] eq "ROUTING" &&
                        [[$wire getTechLayer] getName] in {M8 M9}} {
                        lappend problems "signal net [$net getName] has a special wire on [$layer getName]"
                    }
                }
            }
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    continue
                }
                set name [[$wire getTechLayer] getName]
                dict set supply_seen $name 1
                if {$level eq "ssbic_tile" && [layer_number $name] > [layer_number M5]} {
                    lappend problems "supply wire on $name"
                }
            }
        }
    }
    foreach name $supply_layers {
        if {![dict exists $supply_seen $name]} {
            lappend problems "no supply grid on $name"
        }
    }
    set problems [lsort -unique $problems]
    check_result layers [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "signals to $top_signal (router $setting), supply grid on [lsort [dict keys $supply_seen]]"}] \
        "signals on M1 to $top_signal, [join $supply_layers { and }] for supply"
}

# Pin sides
if {$level eq "ssbic_tile"} {
    check_run pins {
        proc expected_edge {name} {
            regexp {^([a-z_]+)} $name -> base
            switch -- $base {
                clk - rst_n - gain - bypass - tile_first - scan_en - scan_in - scan_out -
                raw_in - clean_in - return_out {return south}
                return_in - raw_out - clean_out {return north}
                west_real_in - west_sum_in - west_real_out - west_sum_out {return west}
                east_real_in - east_sum_in - east_real_out - east_sum_out {return east}
            }
            return unknown
        }

        # Expected ports
        set expected {clk rst_n bypass tile_first scan_en}
        foreach {base width} {gain 10 scan_in 10 scan_out 10 raw_in 80 clean_in 80 return_out 80
                              return_in 80 raw_out 80 clean_out 80
                              west_real_in 70 west_sum_in 20 west_real_out 70 west_sum_out 20
                              east_real_in 70 east_sum_in 20 east_real_out 70 east_sum_out 20} {
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend expected "$base\[$bit\]"
            }
        }
        set problems {}
        foreach name $expected {
            if {![dict exists $pins $name]} {
                lappend problems "missing $name"
            }
        }
        dict for {name info} $pins {
            if {$name ni $expected} {
                lappend problems "unexpected port $name"
                continue
            }
            if {![dict get $info placed]} {
                lappend problems "$name not placed"
                continue
            }
            set edge [expected_edge $name]
            set layer [expr {$edge in {north south} ? "M5" : "M4"}]
            if {[dict get $info edge] ne $edge || [dict get $info layer] ne $layer} {
                lappend problems "$name on [dict get $info edge] [dict get $info layer], not $edge $layer"
            }
        }

        # Facing pins
        set pairs {}
        for {set bit 0} {$bit < 80} {incr bit} {
            foreach {north south} {clean_out clean_in return_in return_out raw_out raw_in} {
                lappend pairs x "$north\[$bit\]" "$south\[$bit\]"
            }
        }
        foreach {west east width} {west_real_in east_real_out 70 west_real_out east_real_in 70
                                   west_sum_in east_sum_out 20 west_sum_out east_sum_in 20} {
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend pairs y "$west\[$bit\]" "$east\[$bit\]"
            }
        }
        set unaligned 0
        foreach {axis first second} $pairs {
            if {![dict exists $pins $first] || ![dict exists $pins $second] ||
                ![dict get $pins $first placed] || ![dict get $pins $second placed]} {
                continue
            }
            set offset [expr {[dict get $pins $first $axis] - [dict get $pins $second $axis]}]
            if {$offset != 0} {
                incr unaligned
                if {$unaligned <= 3} {
                    lappend problems [format "%s is %.3f um off %s" $first [um $offset] $second]
                }
            }
        }
        set figure "[llength $expected] pins, [expr {[llength $pairs] / 3}] facing pairs"
        if {[llength $problems]} {
            set figure "[llength $problems] problems: [join [lrange $problems 0 3] {; }]"
            if {$unaligned} {
                append figure " ($unaligned pairs unaligned)"
            }
        }
        check_result pins [expr {![llength $problems]}] $figure \
            "south and north on M5, west and east on M4, facing pins at one coordinate"
    }
} else {
    check_run pins {
        set problems {}
        if {$iterations < 2} {
            error "found $iterations rows of tiles"
        }
        set chains [expr {40 * $iterations + 10}]

        # South edge
        set south_count 0
        dict for {name info} $pins {
            if {![regexp {^(in_data|in_valid|out_data|out_valid|clk|rst_n|ring_[a-z_]+)(\[\d+\])?$} $name]} {
                continue
            }
            incr south_count
            if {![dict get $info placed] || [dict get $info edge] ne "south"} {
                lappend problems "$name not on the south edge"
            }
        }
        if {$south_count != 256 + 320 + 2 + 2 + 2 + 4 + 1 + 8 + 1 + 8} {
            lappend problems "$south_count sample, ring, clock and reset pins"
        }

        # Lane order
        set previous ""
        set previous_east 0
        for {set lane 0} {$lane < 32} {incr lane} {
            set xs {}
            for {set bit 0} {$bit < 8} {incr bit} {
                lappend xs [dict get [pin "in_data\[[expr {8 * $lane + $bit}]\]"] x]
            }
            for {set bit 0} {$bit < 10} {incr bit} {
                lappend xs [dict get [pin "out_data\[[expr {10 * $lane + $bit}]\]"] x]
            }
            set west [tcl::mathfunc::min {*}$xs]
            set east [tcl::mathfunc::max {*}$xs]
            if {$previous ne "" && $west <= $previous_east} {
                lappend problems "lane $lane overlaps or precedes lane $previous"
            }
            set tile [dict get $tiles 0 [expr {$lane / 8}]]
            set box [$tile getBBox]
            set reach [expr {5.0 * [$block getDbUnitsPerMicron]}]
            if {$west < [$box xMin] - $reach || $east > [$box xMax] + $reach} {
                lappend problems "lane $lane is not under column [expr {$lane / 8}]"
            }
            set previous $lane
            set previous_east $east
        }

        # Scan pins beside their rows
        set row_bottom [[[dict get $tiles 0 0] getBBox] yMin]
        for {set chain 0} {$chain < $chains} {incr chain} {
            foreach base {scan_in scan_out} {
                set name "$base\[$chain\]"
                set info [pin $name]
                if {![dict get $info placed] || [dict get $info edge] ni {west east}} {
                    lappend problems "$name not on the west or east edge"
                    continue
                }
                set y [dict get $info y]
                if {$chain < 40 * $iterations} {
                    set box [[dict get $tiles [expr {$chain / 40}] 0] getBBox]
                    if {$y < [$box yMin] || $y > [$box yMax]} {
                        lappend problems "$name is not beside row [expr {$chain / 40}]"
                    }
                } elseif {$y > $row_bottom} {
                    lappend problems "$name is not beside the south strip"
                }
            }
        }
        foreach name [dict keys $pins] {
            if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index] && $index >= $chains} {
                lappend problems "unexpected $name"
            }
        }
        check_result pins [expr {![llength $problems]}] \
            [expr {[llength $problems] ? "[llength $problems] problems: [join [lrange $problems 0 3] {; }]" : "$south_count pins on the south edge in lane order, $chains chains each way beside their rows"}] \
            "samples, ring, clock and reset south in lane order, scan west and east beside their rows"
    }
}

# Tiles
check_run macros {
    set problems {}
    foreach name $other_blocks {
        lappend problems "unexpected block $name"
    }
    if {$level eq "ssbic_tile"} {
        if {$iterations} {
            lappend problems "tile instances inside the tile"
        }
        check_result macros [expr {![llength $problems]}] \
            [expr {[llength $problems] ? [join $problems {; }] : "no macros"}] "no macros"
    } else {
        if {$iterations < 2 || $iterations > 4} {
            lappend problems "$iterations rows of tiles"
        }
        set widest 0.0
        dict for {row columns} $tiles {
            if {[lsort -integer [dict keys $columns]] ne {0 1 2 3}} {
                lappend problems "row $row has columns [lsort -integer [dict keys $columns]]"
                continue
            }
            dict for {column inst} $columns {
                set box [$inst getBBox]
                set name [plain_name [$inst getName]]
                if {[$inst getOrient] ne "R0"} {
                    lappend problems "$name is [$inst getOrient]"
                }
                if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
                    lappend problems "$name is not placed"
                }
                if {$column > 0} {
                    set west_box [[dict get $columns [expr {$column - 1}]] getBBox]
                    set gap [um [expr {[$box xMin] - [$west_box xMax]}]]
                    set widest [expr {max($widest, $gap)}]
                    if {$gap <= 0 || $gap > 10.0} {
                        lappend problems [format "channel of %.3f um west of %s" $gap $name]
                    }
                    if {[$box yMin] != [$west_box yMin]} {
                        lappend problems "$name is not level with its west neighbour"
                    }
                }
                if {$row > 0 && [dict exists $tiles [expr {$row - 1}] $column]} {
                    set south_box [[dict get $tiles [expr {$row - 1}] $column] getBBox]
                    set gap [um [expr {[$box yMin] - [$south_box yMax]}]]
                    set widest [expr {max($widest, $gap)}]
                    if {$gap <= 0 || $gap > 10.0} {
                        lappend problems [format "channel of %.3f um south of %s" $gap $name]
                    }
                    if {[$box xMin] != [$south_box xMin]} {
                        lappend problems "$name is not above its south neighbour"
                    }
                }
            }
        }
        check_result macros [expr {![llength $problems]}] \
            [expr {[llength $problems] ? "[llength $problems] problems: [join [lrange $problems 0 3] {; }]" : [format "%d tiles at R0 in %d rows, widest channel %.3f um" [expr {4 * $iterations}] $iterations $widest]}] \
            "R0, aligned, channels at most 10 um"
    }
}

# Scan flops
set scan_flops {}
check_run scan_flops {
    set plain {}
    foreach inst [$block getInsts] {
        switch [cell_role [[$inst getMaster] getName]] {
            scan_flop {lappend scan_flops $inst}
            flop - latch {lappend plain "[plain_name [$inst getName]] ([[$inst getMaster] getName])"}
        }
    }
    check_result scan_flops [expr {![llength $plain] && [llength $scan_flops]}] \
        [expr {[llength $plain] ? "[llength $plain] storage cells not scanned, first [lindex $plain 0]" : "[llength $scan_flops] flops, all SDFH"}] \
        "every flop a scan flop"
}

# Scan chains
check_run scan_chains {
    if {$level eq "ssbic_tile"} {
        set own_chains {0 1 2 3 4 5 6 7 8 9}
        set tile_chains {}
    } else {
        set first [expr {40 * $iterations}]
        set own_chains {}
        for {set chain $first} {$chain < $first + 10} {incr chain} {
            lappend own_chains $chain
        }
        set tile_chains {}
        for {set chain 0} {$chain < $first} {incr chain} {
            lappend tile_chains $chain
        }
    }

    # Find out whether the chains are stitched
    set stitched 0
    foreach chain $own_chains {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach load [net_loads [$bterm getNet]] {
            lassign $load kind object
            if {$kind eq "iterm" && [[$object getMTerm] getName] eq "SI"} {
                set stitched 1
            }
        }
    }
    if {!$stitched} {
        if {[check_env CHECK_SCAN] eq "unstitched"} {
            puts "NOT RUN scan_chains: not stitched, as CHECK_SCAN states"
            return
        }
        error "no scan_in port reaches a scan flop (not stitched; set CHECK_SCAN=unstitched before stitching)"
    }

    set problems {}
    set on_chain {}
    set domain_count {}
    set longest 0
    foreach chain $own_chains {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend problems "scan_in\[$chain\] missing or unconnected"
            continue
        }
        set net [$bterm getNet]
        set length 0
        set inversions 0
        set domains {}
        set end ""
        while {$end eq ""} {
            set next {}
            foreach load [net_loads $net] {
                lassign $load kind object count
                if {$kind eq "port"} {
                    if {[string match {scan_out\[*} [plain_name [$object getName]]]} {
                        lappend next [list port [plain_name [$object getName]] $count]
                    }
                } elseif {[[$object getMTerm] getName] eq "SI"} {
                    lappend next [list flop [$object getInst] $count]
                }
            }
            if {[llength $next] != 1} {
                set end "fork or break after $length flops ([llength $next] successors)"
                break
            }
            lassign [lindex $next 0] kind object count
            incr inversions $count
            if {$kind eq "port"} {
                set end $object
                break
            }
            if {[dict exists $on_chain $object]} {
                set end "loop at [plain_name [$object getName]]"
                break
            }
            dict set on_chain $object $chain
            incr length
            incr inversions
            set source [net_source [[$object findITerm CLK] getNet]]
            dict set domains [lindex $source 1] 1
            set enable [net_source [[$object findITerm SE] getNet]]
            if {$enable ne {port scan_en}} {
                lappend problems "[plain_name [$object getName]] SE from $enable"
            }
            set net [[$object findITerm QN] getNet]
            if {$net eq "NULL"} {
                set end "QN of [plain_name [$object getName]] unconnected"
            }
        }
        set clocks [dict keys $domains]
        puts [format "  chain %d: %d flops, %d inversions, clock %s, ends at %s" \
            $chain $length $inversions [join $clocks ,] $end]
        if {$end ne "scan_out\[$chain\]"} {
            lappend problems "chain $chain ends at $end"
        }
        if {$length > 400} {
            lappend problems "chain $chain has $length flops"
        }
        if {[llength $clocks] > 1} {
            lappend problems "chain $chain clocked by [join $clocks { and }]"
        } elseif {[llength $clocks] == 1} {
            dict incr domain_count [lindex $clocks 0]
        }
        set longest [expr {max($longest, $length)}]
    }

    # Every scan flop on a chain
    set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
    if {$missing} {
        lappend problems "$missing scan flops on no chain"
    }

    # Chains per clock at the top
    if {$level eq "ssbic"} {
        foreach {clock count} {clk 8 ring_clk 2} {
            set found [expr {[dict exists $domain_count $clock] ? [dict get $domain_count $clock] : 0}]
            if {$found != $count} {
                lappend problems "$found top chains on $clock, not $count"
            }
        }
    }

    # Tile chains through their tiles
    foreach chain $tile_chains {
        set row [expr {$chain / 40}]
        set column [expr {($chain % 40) / 10}]
        set index [expr {$chain % 10}]
        set tile [dict get $tiles $row $column]
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set reached {}
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            foreach load [net_loads [$bterm getNet]] {
                lassign $load kind object
                if {$kind eq "iterm"} {
                    lappend reached "[plain_name [[$object getInst] getName]]/[[$object getMTerm] getName]"
                }
            }
        }
        if {$reached ne [list "[plain_name [$tile getName]]/scan_in\[$index\]"]} {
            lappend problems "scan_in\[$chain\] reaches [expr {[llength $reached] ? [join $reached ,] : {nothing}}]"
        }
        set iterm [$tile findITerm "scan_out\[$index\]"]
        set reached {}
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            foreach load [net_loads [$iterm getNet]] {
                lassign $load kind object
                if {$kind eq "port"} {
                    lappend reached [plain_name [$object getName]]
                } else {
                    lappend reached "[plain_name [[$object getInst] getName]]/[[$object getMTerm] getName]"
                }
            }
        }
        if {$reached ne [list "scan_out\[$chain\]"]} {
            lappend problems "tile chain $chain leaves to [expr {[llength $reached] ? [join $reached ,] : {nothing}}]"
        }
    }

    set figure "[llength $own_chains] chains of own flops, longest $longest"
    if {[llength $tile_chains]} {
        append figure ", [llength $tile_chains] through tiles"
    }
    if {[dict size $domain_count]} {
        append figure " ([join [lmap {clock count} $domain_count {format "%d on %s" $count $clock}] {, }])"
    }
    if {[llength $problems]} {
        set figure "[llength $problems] problems: [join [lrange $problems 0 3] {; }]"
    }
    check_result scan_chains [expr {![llength $problems]}] $figure \
        "[expr {$level eq {ssbic_tile} ? 10 : {8 clk and 2 ring_clk}}] chains, each at most 400 flops on one clock, through every scan flop"
}

# Spare cells
# Every group holds the whole mix, every spare input but the flop's clock, scan enable and scan
# input is driven by a tie cell of the group, and every cell of the level's own logic has a group
# centre within 16 um along x and y. Buffers and inverters are left out of the distance, because
# the layout adds them for wires and the clock tree and a change of function does not touch them.
# After a metal-only change (CHECK_SPARES_USED=1), a spare gate whose output drives a net is counted
# as used and its pins are not checked; the groups keep their places.
check_run spares {
    set groups {}
    set problems {}
    set spare_area 0.0
    set used 0
    set allow_used [expr {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) eq "1"}]
    foreach inst [$block getInsts] {
        set name [plain_name [$inst getName]]
        if {![regexp {^spare_(\d+)_\d+_(\w+)$} $name -> group kind]} continue
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        set box [$inst getBBox]
        dict lappend groups $group [list $kind [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[$inst getPlacementStatus] ne "FIRM"} { lappend problems "$name is not fixed" }
        if {$allow_used && $kind ne "SDFHx1" && ![string match TIELO* $kind]} {
            set drives 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set drives 1 }
            }
            if {$drives} {
                incr used
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$kind ne "SDFHx1" && ![string match TIELO* $kind] && $net ne "NULL"} { lappend problems "$name/$pin is connected" }
                continue
            }
            if {$pin in {CLK SE SI}} {
                if {$net eq "NULL"} { lappend problems "$name/$pin is open" }
                continue
            }
            set tied 0
            if {$net ne "NULL"} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
                }
            }
            if {!$tied} { lappend problems "$name/$pin is not tied through a tie cell" }
        }
    }
    if {![dict size $groups]} { error "no spare cells" }
    set mix [lsort [lmap entry [lindex [dict values $groups] 0] { lindex $entry 0 }]]
    set centres {}
    dict for {group cells} $groups {
        if {[lsort [lmap entry $cells { lindex $entry 0 }]] ne $mix} { lappend problems "group $group lacks part of the mix" }
        set x 0.0
        set y 0.0
        foreach entry $cells {
            set x [expr {$x + [lindex $entry 1]}]
            set y [expr {$y + [lindex $entry 2]}]
        }
        lappend centres [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
    }

    set farthest 0.0
    set beyond 0
    set counted 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match spare_* [plain_name [$inst getName]]]} continue
        if {[cell_role [$master getName]] in {physical buffer inverter}} continue
        if {[string match TIE* [$master getName]]} continue
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest Inf
        foreach centre $centres {
            set distance [expr {abs($cx - [lindex $centre 0]) + abs($cy - [lindex $centre 1])}]
            if {$distance < $nearest} { set nearest $distance }
        }
        set nearest [um $nearest]
        incr counted
        if {$nearest > $farthest} { set farthest $nearest }
        if {$nearest > 16.0} { incr beyond }
    }
    set figure [format "%d groups of %d cells, %.1f um2; %d of %d logic cells beyond 16 um, farthest %.1f um" \
        [dict size $groups] [llength $mix] $spare_area $beyond $counted $farthest]
    if {$allow_used} { append figure "; $used spare gates used" }
    if {[llength $problems]} {
        set figure "[llength $problems] problems: [join [lrange $problems 0 3] {; }]; $figure"
    }
    check_result spares [expr {![llength $problems] && $beyond == 0}] $figure \
        "whole groups, inputs tied through tie cells, a group within 16 um of every logic cell"
}

check_finish
