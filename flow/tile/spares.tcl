# Tile spare cells

set flow [file dirname [info script]]
source $flow/open.tcl
read_db $::env(TILE_BUILD)/floorplan.odb
read_tile_constraints
source $flow/../scripts/spare_cells.tcl

# Spread the groups over the core in a square grid
# A grid of n x n groups leaves every point of the core within one pitch (core side / n) of a
# group's centre, counted along x and y.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set count $::env(TILE_SPARE_GRID)
set pitch_x [expr {double([$core dx]) / $dbu / $count}]
set pitch_y [expr {double([$core dy]) / $dbu / $count}]
set centres {}
for {set row 0} {$row < $count} {incr row} {
    for {set column 0} {$column < $count} {incr column} {
        lappend centres [list [expr {double([$core xMin]) / $dbu + ($column + 0.5) * $pitch_x}] \
            [expr {double([$core yMin]) / $dbu + ($row + 0.5) * $pitch_y}]]
    }
}
lassign [spare_groups spare_ $centres [$block findNet clk] [$block findNet scan_en]] groups cells area
puts [format "tile spares: %d groups of %d cells, %.1f um2, grid pitch %.2f um" $groups [expr {$cells / $groups}] $area $pitch_x]

# Save
report_tile_stage spares
write_db $::env(TILE_BUILD)/spares.odb
