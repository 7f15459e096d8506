# Placed figures of the top's south paths

# Read the placed top
set here [file dirname [info script]]
source [file join $here .. flow top open.tcl]
read_db $::env(TOP_BUILD)/place.odb
read_top_constraints
estimate_parasitics -placement

# Report the worst setup slack of one group of paths
proc worst {label args} {
    set path [find_timing_paths -path_delay max {*}$args]
    if {![llength $path]} {
        puts "spare height: $label has no path"
        return
    }
    puts [format "spare height: %-44s slack %7.1f ps" $label [get_property [lindex $path 0] slack]]
}
set row0 [get_cells {g_row[0].g_col[*].u_tile}]
worst "sample inputs to their registers" -from [get_ports {in_*}]
worst "strip to row 0 (raw_in, clean_in)" -to [get_pins -of_objects $row0 -filter {direction == input && (name =~ raw_in* || name =~ clean_in*)}]
worst "row 0 return_out to the output registers" -from [get_pins -of_objects $row0 -filter {name =~ return_out*}]
worst "output registers to out_data" -to [get_ports {out_*}]

# Sum the wire length of the top's signal nets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set length 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set box [$net getTermBBox]
    if {$box eq "NULL"} continue
    set length [expr {$length + double([$box getDX] + [$box getDY]) / $dbu}]
}
puts [format "spare height: signal nets %.0f um of half-perimeter wire" $length]

# Report where the top's cells lie
set south 0
set cells 0
set strip_top [expr {[lindex [lsort -real [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [lindex [$inst getLocation] 1] : 1e12}
}]] 0] / double($dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[lindex [$inst getLocation] 1] / double($dbu) < $strip_top} { incr south }
}
puts [format "spare height: %d of %d cells of the top below row 0, which starts at %.1f um" $south $cells $strip_top]
