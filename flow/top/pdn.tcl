# Top power grid

# Join every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Offset of a strap pair whose centres sit on the layer's tracks
# M5 to M7 take right-way wires on their tracks only, so each strap's centre is put on one.
# pdngen counts the offset from the core's edge to the first strap's centre.
proc strap_offset {layer width start} {
    set tracks [dict create M5 {x 0.012 0.048} M6 {y 0.016 0.064} M7 {x 0.016 0.064}]
    lassign [dict get $tracks $layer] axis origin pitch
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set edge [expr {double($axis eq "x" ? [$core xMin] : [$core yMin]) / $dbu}]
    set centre [expr {$origin + ceil(($edge + $start + $width / 2 - $origin) / $pitch - 1e-6) * $pitch}]
    return [format %.4f [expr {$centre - $edge}]]
}

# Rails and channel straps
# The M5 straps are 0.216 um wide and 2.688 um apart, because the south strip's dense logic
# drops most of the top's share of the IR budget through them (doc/floorplan.rst).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 2.688 \
    -offset [strap_offset M5 0.216 0.3]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Straps over the whole die
# M6 crosses the tiles' M5 straps and joins them. M6 and M7 keep to widths that the
# technology allows (0.288 and 0.544 um), and pair spacings of whole tracks. M7 at 10.752 um
# left 2.07% of drop on VDD and 2.17% on VSS at the tiles' pins with the bump grid as the source,
# over the top's 2%, so its pitch is halved and the tiles' current travels half as far on M6.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.688 \
    -offset [strap_offset M6 0.288 0.5]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 5.376 \
    -offset [strap_offset M7 0.544 2.0]
add_pdn_connect -grid top -layers {M5 M6}
# The vias' cut pitch keeps V6 cuts 46 nm apart, as the DRC deck asks (pdngen's default gives 34).
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# Mesh to the bumps
# M8 and M9 carry power alone, so their straps are wide and dense: M9 is thin, and the drop
# along it sets the top's share of the IR budget.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.2 -pitch 5.6 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.2 -pitch 5.6 -offset 1.0
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
# Their supply pins are M5 straps, which the top's M6 straps cross.
define_pdn_grid -name tiles -macro -cells ssbic_tile -voltage_domains CORE \
    -halo [list $::env(TOP_HALO_X) $::env(TOP_HALO_Y)]
add_pdn_connect -grid tiles -layers {M5 M6}

pdngen
