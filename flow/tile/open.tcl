# Tile session set-up

# Read the kit
# Layout steps load the slow and fast corners together; a timing view loads its own corner alone.
foreach lef $::env(TILE_LEFS) { read_lef $lef }
set corners [expr {[info exists ::env(TILE_CORNERS)] ? $::env(TILE_CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(TILE_LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
}

# Read the tile's constraints
# The flow times the functional mode with scan_en free, so shift paths get hold repair too.
proc read_tile_constraints {} {
    set ::sdc_mode func
    set ::sdc_scan_free 1
    read_sdc $::env(TILE_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[info exists ::env(LAYOUT_SESSION_HOOK)] && $::env(LAYOUT_SESSION_HOOK) ne ""} {
        source $::env(LAYOUT_SESSION_HOOK)
    }
}

# Report a stage
proc report_tile_stage {stage} {
    set reports $::env(TILE_BUILD)/reports
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/$stage.hold.rpt
    set block [ord::get_db_block]
    set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set cells 0
    set area 0.0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $square}]
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $square}]
    puts [format "tile %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
        $stage [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
    puts [format "tile %s: %d cells, %.1f um2, utilization %.1f%%, SLVT %.1f%%" \
        $stage $cells $area [expr {100.0 * $area / $core_area}] [expr {100.0 * $slvt / $cells}]]
}

# Report clock latency at the port registers and at all registers
# The latency is taken midway between the early and late arrival at the slow corner. Clock, scan
# and static control ports are left out: only data ports go register to register across a channel.
proc slow_latency {pin} {
    with_output_to_variable text { report_arrival -scene slow $pin }
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc report_tile_latency {stage} {
    set ports {}
    foreach port [get_ports *] {
        if {![regexp {^(clk|scan_en|scan_in|scan_out|tile_first)} [get_full_name $port]]} { lappend ports $port }
    }
    set clock_pins {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            foreach pin [get_fanout -from $port -endpoints_only] {
                set cell [get_cells -of_objects $pin]
                if {[get_property $pin direction] eq "input" && [llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
                    dict set clock_pins [get_full_name $cell]/CLK 1
                }
            }
        } else {
            foreach pin [get_fanin -to $port -startpoints_only] {
                if {[get_property $pin is_register_clock]} { dict set clock_pins [get_full_name $pin] 1 }
            }
        }
    }
    set port_times [lmap name [dict keys $clock_pins] { slow_latency [get_pins $name] }]
    set all_times [lmap pin [all_registers -edge_triggered -clock_pins] { slow_latency $pin }]
    foreach {label times} [list "port registers" $port_times "all registers" $all_times] {
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts [format "tile %s: %s %d, clock latency %.1f to %.1f ps, mean %.1f, spread %.1f" $stage $label \
            [llength $times] $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
    }
}
