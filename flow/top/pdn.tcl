# Top power grid

# Join every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and channel straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Straps over the whole die
# M6 crosses the tiles' M5 straps and joins them. M6 and M7 keep to the widths that the
# technology allows (0.288 and 0.544 um).
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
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
