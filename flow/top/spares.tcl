# Top spare cells

set here [file dirname [info script]]
source [file join $here open.tcl]
source [file join $here .. scripts top_geometry.tcl]
source [file join $here .. scripts spare_cells.tcl]
read_db $::env(TOP_BUILD)/floorplan.odb
read_top_constraints

# Put the groups where the top's own logic is
# The input, output, monitor, register and ring node logic fills the south strip, so a row of
# groups runs along its middle. The history wrap's registers stand in the middle channel beside
# each row of tiles, so one group stands there at mid-row.
set geometry [top_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set count $::env(TOP_SPARE_STRIP)
set left [expr {double([$core_box xMin]) / $dbu}]
set pitch [expr {(double([$core_box xMax]) / $dbu - $left) / $count}]
set centres {}
dict with geometry {
    for {set group 0} {$group < $count} {incr group} {
        lappend centres [list [expr {$left + ($group + 0.5) * $pitch}] [expr {(double([$core_box yMin]) / $dbu + $strip) / 2}]]
    }
    for {set row 0} {$row < $iterations} {incr row} {
        lappend centres [list [expr {$side + 2 * $pitch_x - $channel_x / 2}] [expr {$strip + $row * $pitch_y + $tile_height / 2}]]
    }
}
lassign [spare_groups spare_ $centres [$block findNet clk] [$block findNet scan_en]] groups cells area
puts [format "top spares: %d groups of %d cells, %.1f um2, strip pitch %.2f um" $groups [expr {$cells / $groups}] $area $pitch]

# Save
write_db $::env(TOP_BUILD)/spares.odb
report_top_stage spares
