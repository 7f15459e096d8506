# Block timing view of one corner

# Read the kit and the tile at this corner alone
# The layout steps load two corners (open.tcl). A view written so would take the slow corner's
# clock-to-output at every corner, so this session reads its own corner and nothing else.
set corner $::env(TOP_CORNER)
foreach lef $::env(TOP_LEFS) { read_lef $lef }
define_corners $corner
foreach lib $::env(TOP_LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
read_db $::env(TOP_BUILD)/final.odb

# Stop if the tiles have no timing view at this corner
# Without one the view would leave out every path through the tiles, without an error.
if {![llength [get_lib_cells -quiet */ssbic_tile]]} {
    error "views.tcl: no timing view of ssbic_tile among the $corner libraries"
}

# Read the constraints without the driving cell
# As in the layout, the functional mode is read with scan_en free.
set ::sdc_views 1
set ::sdc_mode func
set ::sdc_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LAYOUT_SESSION_HOOK)] && $::env(LAYOUT_SESSION_HOOK) ne ""} {
    source $::env(LAYOUT_SESSION_HOOK)
}
set_propagated_clock [all_clocks]

# Write the view from the final parasitics
read_spef -corner $corner $::env(TOP_BUILD)/final.spef
write_timing_model -corner $corner -library_name ssbic_$corner $::env(TOP_VIEWS)/ssbic_$corner.lib
puts "top views: ssbic_$corner.lib written"
