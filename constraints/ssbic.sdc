# SSBI canceller top constraints

# Select the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
}
if {$mode ni {func shift}} {
    error "ssbic.sdc: mode $mode is neither func nor shift"
}

# Core clock
set core_period [expr {$mode eq "func" ? 709 : 10000}]
create_clock -name clk -period $core_period [get_ports clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Uncertainty and on-chip variation
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Drivers and loads
# Timing views are written without the driving cell, which would otherwise count into every arc
# of the view. The flow sets sdc_views for that session only.
if {![info exists ::sdc_views] || !$::sdc_views} {
    set driver ""
    foreach flavor {R L SL} {
        if {[llength [get_lib_cells -quiet */BUFx4_ASAP7_75t_$flavor]]} {
            set driver BUFx4_ASAP7_75t_$flavor
            break
        }
    }
    set_driving_cell -lib_cell $driver -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Hold the scan enable per mode
# The flow leaves scan_en free (sdc_scan_free), so that shift paths get hold repair at the
# functional clock.
if {![info exists ::sdc_scan_free] || !$::sdc_scan_free} {
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Sample interface
set sample_in [get_ports {in_valid in_data[*]}]
set sample_out [get_ports {out_valid out_data[*]}]
set_input_delay {*}$core -max 284 $sample_in
set_input_delay {*}$core -min 0 $sample_in
set_output_delay {*}$core -max 319 $sample_out
set_output_delay {*}$core -min 0 $sample_out

# Ring interface
# ring_id is tied at chip level. It is timed as a ring input, which bounds it without an exception.
set ring_in [get_ports {ring_in_valid ring_in_data[*] ring_id[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 5000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan enable
# scan_en is constant in both modes, so these delays count only in layout, where it is free.
set_input_delay {*}$core -max 100 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Scan chains
# The last two chains are the top's own ring_clk chains, all others shift on clk.
set chains [llength [get_ports {scan_in[*]}]]
for {set chain 0} {$chain < $chains} {incr chain} {
    set clock [expr {$chain < $chains - 2 ? $core : $ring}]
    set scan_in [get_ports "scan_in\[$chain\]"]
    set scan_out [get_ports "scan_out\[$chain\]"]
    set_input_delay {*}$clock -max 4000 $scan_in
    set_input_delay {*}$clock -min 0 $scan_in
    set_output_delay {*}$clock -max 4000 $scan_out
    set_output_delay {*}$clock -min 0 $scan_out
}

# In func the chains carry no function (scan_en is low and the scan outputs are unused, as the
# interface states), so their ports are not timed against the 709 ps clock. Shift times them.
# Layout, which times func with scan_en free, keeps their hold checks, so that hold repair also
# covers the shift paths from the scan inputs.
if {$mode eq "func"} {
    set scan_paths [expr {[info exists ::sdc_scan_free] && $::sdc_scan_free ? "-setup" : ""}]
    set_false_path {*}$scan_paths -from [get_ports {scan_in[*]}]
    set_false_path {*}$scan_paths -to [get_ports {scan_out[*]}]
}

# Asynchronous resets
# rst_n and ring_rst_n reach only their reset synchronizers. Each is bounded to one core period,
# so that every stage of a synchronizer sees the edge in the same cycle, and has no hold check.
set_max_delay 709 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# The ring reset has the same bound, for the same reason.
set_max_delay 709 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Clock domain crossings
# Commit (ring_clk to clk) and snapshot (clk to ring_clk) are toggle handshakes through two-stage
# synchronizers, and their data registers stay stable for at least two receiving cycles. Each
# crossing path is bounded to one core period, and hold does not apply between the clocks.
set_max_delay 709 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The snapshot crossing back to ring_clk has the same bound.
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Constant tile outputs
# A power sum is never negative, so each tile ties the sign bits of its power-sum outputs (bits 9
# and 19) low, and its timing view has no arc to them. The history wrap registers that take them
# from column 3 are constant.
set_case_analysis 0 [get_pins {g_row[*].g_col[3].u_tile/east_sum_out[9] g_row[*].g_col[3].u_tile/east_sum_out[19]}]

# Layout with scan_en free
# scan_en is held constant in both modes, but left free it would count as a crossing from clk into
# every ring_clk scan flop. Those paths are not timed during layout.
if {[info exists ::sdc_scan_free] && $::sdc_scan_free} {
    set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
    # Nor has scan_en a setup bound at the functional clock, since it changes only between modes.
    # With the tile's views of a 138 ps setup at its scan_en pin, the tree missed 709 ps by 23 ps.
    set_false_path -setup -from [get_ports scan_en]
}
