# Top floorplan

set here [file dirname [info script]]
source [file join $here open.tcl]
source [file join $here .. scripts top_geometry.tcl]

# Read the netlist
read_verilog $::env(TOP_BUILD)/synth.v
link_design ssbic
read_top_constraints

# Derive the outline from the tile and the row count
set geometry [top_geometry]
top_report_geometry $geometry
initialize_floorplan -die_area [dict get $geometry die] -core_area [dict get $geometry core] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

# Place the tiles and the pins
source [file join $here tiles.tcl]
source [file join $here pins.tcl]

# Cut rows round the tiles and place taps
# Every row piece in a channel keeps at least one tap, so cells there stay within reach of one.
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance $::env(TOP_TAP_DISTANCE) -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $::env(TOP_HALO_X) -halo_width_y $::env(TOP_HALO_Y)

# Build the power grid
source [file join $here pdn.tcl]

# Swap the flops for scan flops
source [file join $here .. scripts scan_swap.tcl]
scan_swap -enable scan_en

# Hold each row's history wrap register in the middle channel beside its row
# Without a fence the placer pulls it to column 0, and the wire from column 3 alone crosses the row.
# The fence is made after the scan swap, which rebuilds every flop and would drop it from its group.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
dict with geometry {
    set x0 [expr {round(($side + 2 * $pitch_x - $channel_x) * $dbu)}]
    set x1 [expr {round(($side + 2 * $pitch_x) * $dbu)}]
}
for {set row 0} {$row < [dict get $geometry iterations]} {incr row} {
    set y0 [expr {round(([dict get $geometry strip] + $row * [dict get $geometry pitch_y]) * $dbu)}]
    set y1 [expr {$y0 + round([dict get $geometry tile_height] * $dbu)}]
    set region [odb::dbRegion_create $block wrap_$row]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region wrap_$row]
    set count 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first "g_row\[$row\].u_wrap." $name] == 0} {
            $group addInst $inst
            incr count
        }
    }
    if {!$count} { error "top floorplan: no wrap register cells in row $row" }
    puts "top wrap register of row $row: $count cells in the middle channel"
}

write_db $::env(TOP_BUILD)/floorplan.odb
report_top_stage floorplan
