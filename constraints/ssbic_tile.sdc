# SSBI canceller tile constraints

# Select the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
}
if {$mode ni {func shift}} {
    error "ssbic_tile.sdc: mode $mode is neither func nor shift"
}

# Core clock
set period [expr {$mode eq "func" ? 709 : 10000}]
create_clock -name clk -period $period [get_ports clk]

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

# Register-to-register ports across the channels
# Inside the tile an input has 160 ps to its capture register (hold padding and setup included)
# and an output 170 ps from its launch register. The rest of the period, less uncertainty, is the
# channel's. For hold an output changes no earlier than 30 ps after the mean clock arrival and an
# input is taken to change 20 ps after it, which leaves the top 10 ps (Tile budgets, Hold).
set uncertainty 21
set input_max [expr {$period - $uncertainty - 160}]
set output_max [expr {$period - $uncertainty - 170}]
set data_in [get_ports {raw_in[*] clean_in[*] return_in[*] gain[*] bypass rst_n
    west_real_in[*] west_sum_in[*] east_real_in[*] east_sum_in[*] scan_in[*]}]
set data_out [get_ports {raw_out[*] clean_out[*] return_out[*] scan_out[*]
    west_real_out[*] west_sum_out[*] east_real_out[*] east_sum_out[*]}]
set_input_delay {*}$core -max $input_max $data_in
set_input_delay {*}$core -min 20 $data_in
set_output_delay {*}$core -max $output_max $data_out
set_output_delay {*}$core -min -30 $data_out

# Column select
# tile_first is tied in the top, so it settles long before the edge; 100 ps covers the tie cell's wire.
set_input_delay {*}$core -max 100 [get_ports tile_first]
set_input_delay {*}$core -min 0 [get_ports tile_first]

# Scan enable
# In the flow scan_en is timed at the functional clock; its buffer tree inside the tile has 350 ps.
set_input_delay {*}$core -max [expr {$period - $uncertainty - 350}] [get_ports scan_en]
set_input_delay {*}$core -min 5 [get_ports scan_en]
