# Top spare cells

set here [file dirname [info script]]
source [file join $here open.tcl]
source [file join $here .. scripts top_geometry.tcl]
source [file join $here .. scripts spare_cells.tcl]
read_db $::env(TOP_BUILD)/floorplan.odb
read_top_constraints

# Put the groups where the top's own logic is
# The top's logic is spread thin over the south strip and the channels, so it takes the compact
# group (TOP_SPARE_MIX), which gives more groups for the same area. The input, output, monitor,
# register and ring node logic fills the south strip below the tiles, so a row of
# TOP_SPARE_STRIP groups runs along the strip's middle, spread over the array's width. The
# floorplan fences each row's history wrap registers into the middle channel beside the row, so
# TOP_SPARE_ROW groups stand in that channel, spread along each row.
switch $::env(TOP_SPARE_MIX) {
    full {}
    compact { set ::spare_group_rows $::spare_compact_rows }
    default { error "top spares: TOP_SPARE_MIX is $::env(TOP_SPARE_MIX), not full or compact" }
}
set geometry [top_geometry]
set block [ord::get_db_block]
set count $::env(TOP_SPARE_STRIP)
set per_row $::env(TOP_SPARE_ROW)
set centres {}
dict with geometry {
    set pitch [expr {(3 * $pitch_x + $tile_width) / $count}]
    for {set group 0} {$group < $count} {incr group} {
        lappend centres [list [expr {$side + ($group + 0.5) * $pitch}] [expr {([lindex $core 1] + $strip) / 2}]]
    }
    for {set row 0} {$row < $iterations} {incr row} {
        for {set group 0} {$group < $per_row} {incr group} {
            lappend centres [list [expr {$side + 2 * $pitch_x - $channel_x / 2}] \
                [expr {$strip + $row * $pitch_y + ($group + 0.5) * $tile_height / $per_row}]]
        }
    }
}
lassign [spare_groups spare_ $centres [$block findNet clk] [$block findNet scan_en]] groups cells area
puts [format "top spares: %d groups of %d cells, %.1f um2, strip pitch %.2f um" $groups [expr {$cells / $groups}] $area $pitch]

# Save
write_db $::env(TOP_BUILD)/spares.odb
report_top_stage spares
