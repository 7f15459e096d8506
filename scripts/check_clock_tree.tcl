# Clock tree check

source [file join [file dirname [info script]] check_common.tcl]

set level [check_require CHECK_LEVEL]
set corner [check_env CHECK_CORNER SS]
set ::sdc_mode func

# Load the tile after its tree, or the flat top
if {$level eq "ssbic_tile"} {
    check_read_liberty $corner
    set block [check_read_layout [check_require CHECK_DATABASE] [check_env CHECK_LEFS]]
    check_read_sdc [check_require CHECK_SDC]
    set spef [check_env CHECK_SPEF]
    if {$spef ne ""} {
        puts "Reading $spef"
        read_spef [check_require_file $spef]
    } else {
        # Estimate wires from placement when no extraction is given, with the kit's layer figures.
        puts "Estimating parasitics from placement"
        source [file join [platform_dir] setRC.tcl]
        estimate_parasitics -placement
    }
} elseif {$level eq "ssbic"} {
    set tile_paths [check_read_flat $corner]
} else {
    puts "FAIL inputs: CHECK_LEVEL is $level, not ssbic_tile or ssbic"
    exit 2
}
report_wns > /dev/null

proc arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no pin $pin_name"
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no clock arrival at $pin_name"
    }
    return $value
}

# Clock arrival at every flop of clk
set flops {}
if {$level eq "ssbic_tile"} {
    foreach inst [$block getInsts] {
        if {[cell_role [[$inst getMaster] getName]] ni {scan_flop flop}} {
            continue
        }
        set source [net_source [[$inst findITerm CLK] getNet]]
        if {$source ne {port clk}} {
            continue
        }
        set name [$inst getName]
        dict set flops $name [arrival "$name/CLK"]
    }
} else {
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        dict set flops [string range $name 0 end-4] [arrival $name]
    }
}
if {![dict size $flops]} {
    puts "FAIL inputs: no flops on clk"
    exit 2
}
puts [format "%d flops on clk at %s" [dict size $flops] $corner]

proc spread {values} {
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

if {$level eq "ssbic_tile"} {
    set clock_pin [sta::get_port_pin [get_ports clk]]
    set origin [get_property $clock_pin arrival_max_rise]

    # Insertion and skew
    check_run insertion {
        lassign [spread [dict values $flops]] early late
        set early [expr {$early - $origin}]
        set late [expr {$late - $origin}]
        check_result insertion [expr {$early >= 150 && $late <= 200}] \
            [format "%.1f to %.1f ps from the clk pin" $early $late] "150 to 200 ps"
        check_result skew [expr {$late - $early <= 60}] \
            [format "%.1f ps" [expr {$late - $early}]] "at most 60 ps"
    }

    # Boundary flops
    # Those that capture a data input through buffers and inverters, and those that drive an
    # output through at most a few gates (the first column's mux on the westward exchange).
    check_run boundary {
        set boundary {}
        foreach bterm [$block getBTerms] {
            set name [plain_name [$bterm getName]]
            if {[regexp {^(clk|rst_n|scan_en|tile_first|scan_in|scan_out)(\[|$)} $name]} {
                continue
            }
            set net [$bterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[$bterm getIoType] eq "INPUT"} {
                foreach load [net_loads $net] {
                    lassign $load kind object
                    if {$kind eq "iterm" && [cell_role [[[$object getInst] getMaster] getName]] in {scan_flop flop}
                        && [[$object getMTerm] getName] eq "D"} {
                        dict set boundary [[$object getInst] getName] 1
                    }
                }
                continue
            }
            set frontier [list $net]
            for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
                set next {}
                foreach net $frontier {
                    set driver [driver_iterm $net]
                    if {$driver eq "NULL"} {
                        continue
                    }
                    set inst [$driver getInst]
                    if {[cell_role [[$inst getMaster] getName]] in {scan_flop flop}} {
                        dict set boundary [$inst getName] 1
                        continue
                    }
                    foreach iterm [$inst getITerms] {
                        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
                            && [$iterm getSigType] ni {POWER GROUND}} {
                            lappend next [$iterm getNet]
                        }
                    }
                }
                set frontier $next
            }
        }
        set values {}
        foreach name [dict keys $boundary] {
            if {[dict exists $flops $name]} {
                lappend values [dict get $flops $name]
            }
        }
        if {[llength $values] < 400} {
            error "found only [llength $values] boundary flops"
        }
        lassign [spread $values] early late
        check_result boundary [expr {$late - $early <= 10}] \
            [format "%d boundary flops within %.1f ps (%.1f to %.1f ps)" [llength $values] \
                [expr {$late - $early}] [expr {$early - $origin}] [expr {$late - $origin}]] \
            "within 10 ps"
    }
} else {
    # Block insertion and skew
    set origin [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise]
    check_run block {
        lassign [spread [dict values $flops]] early late
        check_result block_insertion [expr {$late - $origin <= 650}] \
            [format "%.1f ps from the clk pin at most" [expr {$late - $origin}]] "at most 650 ps"
        check_result block_skew [expr {$late - $early <= 120}] \
            [format "%.1f ps over %d flops" [expr {$late - $early}] [dict size $flops]] "at most 120 ps"
    }

    # Pin to flop in every tile
    # The tile's pin is taken at the first cells that its clock net reaches inside the tile.
    check_run tiles {
        set by_tile {}
        dict for {name value} $flops {
            if {[regexp {^(g_row\[\d+\]\.g_col\[\d+\]\.u_tile)/} $name -> path]} {
                dict lappend by_tile $path $value
            }
        }
        set problems {}
        set lowest 1e9
        set highest -1e9
        set widest 0
        foreach path $tile_paths {
            if {![dict exists $by_tile $path]} {
                lappend problems "no flops on clk in $path"
                continue
            }
            set entries {}
            foreach pin [get_pins -quiet -of_objects [get_nets -quiet "$path/clk"]] {
                if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
                    lappend entries [arrival [get_full_name $pin]]
                }
            }
            if {![llength $entries]} {
                lappend problems "no cell on the clock net of $path"
                continue
            }
            set pin_arrival [tcl::mathfunc::min {*}$entries]
            set values [lmap value [dict get $by_tile $path] {expr {$value - $pin_arrival}}]
            lassign [spread $values] early late
            set lowest [expr {min($lowest, $early)}]
            set highest [expr {max($highest, $late)}]
            set widest [expr {max($widest, $late - $early)}]
            puts [format "  %s: %d flops, %.1f to %.1f ps from the pin" $path [llength $values] $early $late]
            if {$early < 150 || $late > 200} {
                lappend problems [format "%s %.1f to %.1f ps" $path $early $late]
            }
            if {$late - $early > 60} {
                lappend problems [format "%s skew %.1f ps" $path [expr {$late - $early}]]
            }
        }
        check_result tile_insertion [expr {![llength $problems]}] \
            [expr {[llength $problems] ? "[llength $problems] problems: [join [lrange $problems 0 3] {; }]" : [format "%d tiles, %.1f to %.1f ps from their pins, skew at most %.1f ps" [llength $tile_paths] $lowest $highest $widest]}] \
            "150 to 200 ps in every tile, skew at most 60 ps in each"
    }
}

check_finish
