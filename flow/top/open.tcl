# Top session set-up

# Read the kit and the tile
foreach lef $::env(TOP_LEFS) { read_lef $lef }
define_corners slow fast
foreach lib $::env(TOP_LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(TOP_LIBS_FAST) { read_liberty -corner fast $lib }

# Read the top's constraints
# The flow times the functional mode with scan_en free, so shift paths get hold repair too.
proc read_top_constraints {} {
    set ::sdc_mode func
    set ::sdc_scan_free 1
    read_sdc $::env(TOP_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[info exists ::env(LAYOUT_SESSION_HOOK)] && $::env(LAYOUT_SESSION_HOOK) ne ""} {
        source $::env(LAYOUT_SESSION_HOOK)
    }
}

# Report a stage
proc report_top_stage {stage} {
    set reports $::env(TOP_BUILD)/reports
    file mkdir $reports
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/$stage.hold.rpt
    set block [ord::get_db_block]
    set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set cells 0
    set area 0.0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $square}]
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    set die [$block getDieArea]
    puts [format "top %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
        $stage [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
    puts [format "top %s: die %.3f x %.3f um, %d cells of its own, %.1f um2, SLVT %.1f%%" \
        $stage [expr {[$die dx] / sqrt($square)}] [expr {[$die dy] / sqrt($square)}] \
        $cells $area [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
}

# Report the clock tree
# A tile's flops count at its clock pin's arrival plus its own pin to flop latency.
proc report_top_tree {stage} {
    set tile_pins {}
    foreach cell [get_cells -quiet -filter "ref_name == ssbic_tile" *] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "clk"} { lappend tile_pins $pin }
        }
    }
    set register_pins {}
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "ssbic_tile"} { lappend register_pins $pin }
    }
    set tile_times [lmap pin $tile_pins { get_property $pin arrival_max_rise }]
    set register_times [lmap pin $register_pins { get_property $pin arrival_max_rise }]
    set latency $::env(TOP_TILE_LATENCY)
    set tile_low [tcl::mathfunc::min {*}$tile_times]
    set tile_high [tcl::mathfunc::max {*}$tile_times]
    set low [tcl::mathfunc::min {*}$register_times]
    set high [tcl::mathfunc::max {*}$register_times]
    set insertion [expr {max($high, $tile_high + $latency)}]
    puts [format "top %s tree: tiles' clock pins %.1f to %.1f ps, registers %.1f to %.1f ps" \
        $stage $tile_low $tile_high $low $high]
    puts [format "top %s tree: insertion %.1f ps, skew %.1f ps, counting %.1f ps from a tile's pin to its flops" \
        $stage $insertion [expr {$insertion - min($low, $tile_low + $latency)}] $latency]
}
