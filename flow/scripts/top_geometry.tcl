# Top outline and tile grid

proc top_snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

proc top_snap_near {value grid} {
    expr {round($value / $grid) * $grid}
}

# Tiles by row and column, from the instance names g_row[r].g_col[c].u_tile
proc top_tiles {} {
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "ssbic_tile"} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {g_row\[(\d+)\][./]g_col\[(\d+)\][./]u_tile$} $name -> row column]} {
            error "top_tiles: tile instance [$inst getName] has no row and column in its name"
        }
        dict set tiles $row $column $inst
    }
    return $tiles
}

proc top_geometry {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster ssbic_tile]
    if {$master eq "NULL"} {
        error "top_geometry: no LEF of ssbic_tile is loaded"
    }
    set tile_width [expr {double([$master getWidth]) / $dbu}]
    set tile_height [expr {double([$master getHeight]) / $dbu}]

    # Count rows and columns
    set tiles [top_tiles]
    set iterations [dict size $tiles]
    dict for {row columns} $tiles {
        if {[dict size $columns] != 4} {
            error "top_geometry: row $row has [dict size $columns] tiles, not 4"
        }
    }
    if {$iterations < 2 || $iterations > 4} {
        error "top_geometry: $iterations rows of tiles, the accepted range is 2 to 4"
    }

    # Tile pitch
    # x stays on 0.432 um, common to the sites (0.054) and the M5 tracks (0.048), so that the
    # tiles' south and north pins sit on the top's tracks. y stays on the M4 track pitch.
    set channel 9.0
    set pitch_x [top_snap_up [expr {$tile_width + $channel}] 0.432]
    set pitch_y [top_snap_up [expr {$tile_height + $channel}] 0.048]
    set channel_x [expr {$pitch_x - $tile_width}]
    set channel_y [expr {$pitch_y - $tile_height}]
    foreach gap [list $channel_x $channel_y] {
        if {$gap < 8.0 || $gap > 10.0} {
            error "top_geometry: channel of [format %.3f $gap] um is outside 8 to 10 um"
        }
    }

    # Width
    set side 6.048
    set array_width [expr {3 * $pitch_x + $tile_width}]
    set width [top_snap_up [expr {2 * $side + $array_width}] 0.432]

    # Height
    # At fewer iterations the aspect limit asks for more height than strip, rows and north margin
    # take. TOP_SPARE_HEIGHT puts it north of the array, beside no path, or into the south strip.
    # TOP_LEAST_HEIGHT raises the die further, to bring a row of bumps over its north edge.
    set north 4.0
    set array_height [expr {($iterations - 1) * $pitch_y + $tile_height}]
    set least [expr {max($width / 1.19, $::env(TOP_LEAST_HEIGHT))}]
    switch $::env(TOP_SPARE_HEIGHT) {
        north {
            set strip [top_snap_up 20.0 0.048]
            set north [expr {max($north, $least - $strip - $array_height)}]
        }
        strip {
            set strip [expr {max(20.0, $least - $array_height - $north)}]
            set strip [top_snap_up $strip 0.048]
        }
        default {
            error "top_geometry: TOP_SPARE_HEIGHT is $::env(TOP_SPARE_HEIGHT), not north or strip"
        }
    }
    set height [top_snap_up [expr {$strip + $array_height + $north}] 0.27]
    set aspect [expr {max($width / $height, $height / $width)}]
    if {$aspect > 1.2} {
        error "top_geometry: aspect [format %.3f $aspect] is over 1.2"
    }

    # Core inside the die by four rows
    set inset 1.08
    set core [list $inset $inset [expr {$width - $inset}] [expr {$height - $inset}]]

    # Tile origins
    set origins {}
    dict for {row columns} $tiles {
        dict for {column inst} $columns {
            set x [expr {$side + $column * $pitch_x}]
            set y [expr {$strip + $row * $pitch_y}]
            dict set origins [$inst getName] [list $x $y $row $column]
        }
    }

    return [dict create iterations $iterations \
        tile_width $tile_width tile_height $tile_height \
        pitch_x $pitch_x pitch_y $pitch_y channel_x $channel_x channel_y $channel_y \
        side $side strip $strip width $width height $height aspect $aspect \
        die [list 0 0 $width $height] core $core origins $origins]
}

proc top_report_geometry {geometry} {
    dict with geometry {
        puts [format "top outline: %d iterations, die %.3f x %.3f um, aspect %.3f" \
            $iterations $width $height $aspect]
        puts [format "top outline: tile %.3f x %.3f um, pitch %.3f x %.3f um, channels %.3f x %.3f um" \
            $tile_width $tile_height $pitch_x $pitch_y $channel_x $channel_y]
        puts [format "top outline: south strip %.3f um, north of the array %.3f um, side margins %.3f um" \
            $strip [expr {$height - $strip - ($iterations - 1) * $pitch_y - $tile_height}] $side]
    }
}
