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
