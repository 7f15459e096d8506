# Where the tile views and flat timing part, pin by pin
#
# One session times the block at one corner and mode, either with every tile by its Liberty view
# (PART_VIEW=model) or flat from both levels' netlists and parasitics (PART_VIEW=flat), and writes,
# for each named bit of every tile instance, what each side sees at the boundary:
#   model, output: the view's pin capacitance, the load that the top hangs on the pin, the view's
#     clock-to-output delay and output slew at that load, with the table indices around it;
#   model, input: the slew that the top brings to the pin, and the view's setup and hold
#     constraints at that slew, with their indices;
#   flat, output: the cell that drives the pin, its load, its slew and the arrival there;
#   flat, input: the first cells behind the pin, their slew, arrival and required times;
#   both: the arrival and slew at the far end of an output's net, and the clock at the tile.
# CHECK_SPEF_COUPLING=reduce reads the flat view's parasitics as the check did before (see
# check_common.tcl). Inputs as for flat_timing.tcl (CHECK_*), and PART_BITS, a file with one tile pin name a line. The table (PART_OUTPUT) has one
# fact a line: pin, key, value. scripts/view_parting.py joins the tables.

source [file join [file dirname [info script]] check_common.tcl]

set view [check_require PART_VIEW]
set corner [check_require PART_CORNER]
set ::sdc_mode [check_require PART_MODE]
set output [check_require PART_OUTPUT]
set bits [split [string trim [read [open [check_require_file [check_require PART_BITS]]]]] \n]

if {$view eq "flat"} {
    set paths [check_read_flat $corner]
} elseif {$view eq "model"} {
    set tile_lib [check_corner_file [check_require CHECK_TILE_LIB] $corner]
    check_read_liberty $corner
    read_liberty $tile_lib
    read_verilog [check_require_file [check_require CHECK_TOP_NETLIST]]
    link_design ssbic
    check_read_sdc [check_require CHECK_SDC]
    read_spef [check_corner_file [check_require CHECK_TOP_SPEF] $corner]
    set paths [check_tile_paths]
} else {
    puts "FAIL inputs: PART_VIEW is $view, not flat or model"
    exit 2
}
# As the check compares them: without reconvergence credit
set ::sta_crpr_enabled 0

set handle [open $output w]
proc fact {pin key value} {
    puts $::handle [list $pin $key $value]
}

proc number {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return INF
    }
    return [format %.3f $value]
}

proc worst_of {pins property} {
    set result INF
    foreach pin $pins {
        foreach edge {rise fall} {
            set value [number [get_property $pin ${property}_$edge]]
            if {$value eq "INF"} {
                continue
            }
            if {$result eq "INF" || ([string match *min* $property] ? $value < $result : $value > $result)} {
                set result $value
            }
        }
    }
    return $result
}

proc slew_of {pins side} {
    set result INF
    foreach pin $pins {
        set value [number [get_property $pin slew_$side]]
        if {$value ne "INF" && ($result eq "INF" || $value > $result)} {
            set result $value
        }
    }
    return $result
}

# Required time of the binding edge: arrival plus slack for setup, arrival less slack for hold
proc required_of {pins side} {
    set result INF
    set binding INF
    foreach pin $pins {
        foreach edge {rise fall} {
            set slack [number [get_property $pin slack_${side}_$edge]]
            set arrival [number [get_property $pin arrival_${side}_$edge]]
            if {$slack eq "INF" || $arrival eq "INF"} {
                continue
            }
            if {$binding eq "INF" || $slack < $binding} {
                set binding $slack
                set result [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
            }
        }
    }
    return [list [number $result] $binding]
}

# report_dcalc of one arc, as text
proc dcalc_text {from to side} {
    sta::redirect_string_begin
    catch {report_dcalc -from $from -to $to -$side -digits 4}
    return [sta::redirect_string_end]
}

# The blocks of a report_dcalc text: edge, Pi model and each table's axes, point and value
# A table is printed with the two index values on each side of the point, or the two nearest
# when the point lies outside the index.
proc dcalc_blocks {text} {
    set blocks {}
    foreach chunk [split [string map {"............................................." \x01} $text] \x01] {
        if {![regexp {(\S+) (\^|v) -> (\S+) (\^|v)} $chunk -> from from_edge to to_edge]} {
            continue
        }
        set block [dict create edge "$from_edge$to_edge"]
        if {[regexp {Pi model C2=(\S+) Rpi=(\S+) C1=(\S+), Ceff=(\S+)} $chunk -> c2 rpi c1 ceff]} {
            dict set block load [format %.3f [expr {$c1 + $c2}]]
            dict set block ceff $ceff
        }
        set tables {}
        set lines [split $chunk \n]
        for {set i 0} {$i < [llength $lines]} {incr i} {
            set line [lindex $lines $i]
            if {[regexp {^-+ (\S+) = (\S+)} $line -> axis1 point1]} {
                set table [dict create axis1 $axis1 point1 $point1]
                set next [lindex $lines [incr i]]
                if {[regexp {^\|\s+(\S+) = (\S+)} $next -> axis2 point2]} {
                    dict set table axis2 $axis2
                    dict set table point2 $point2
                    set index2 [string trim [lindex $lines [incr i]] " |"]
                    dict set table index2 $index2
                    incr i
                    set rows {}
                    while {[regexp {^\s*(\S+) \|} [lindex $lines [incr i]] -> value]} {
                        lappend rows $value
                    }
                    dict set table index1 $rows
                    incr i -1
                }
                lappend tables $table
            } elseif {[regexp {^Table is indexed by} $line]} {
                set next [lindex $lines [incr i]]
                regexp {^\s+(\S+) = (\S+)} $next -> axis1 point1
                set index1 [string trim [lindex $lines [incr i]]]
                lappend tables [dict create axis1 $axis1 point1 $point1 index1 $index1]
            } elseif {[regexp {^Table value = (\S+)} $line -> value]} {
                if {[llength $tables]} {
                    set table [lindex $tables end]
                    dict set table value $value
                    lset tables end $table
                }
            } elseif {[regexp {^(Delay|Slew|Check) = (\S+)} $line -> what value]} {
                dict set block [string tolower $what] $value
            }
        }
        dict set block tables $tables
        lappend blocks $block
    }
    return $blocks
}

# Where a point lies against the two index values that the report gives
proc placement {point index} {
    if {[llength $index] < 2} {
        return "$point in {$index} ?"
    }
    lassign $index low high
    set where [expr {$point < $low - 1e-6 || $point > $high + 1e-6 ? "extrapolated" : "interpolated"}]
    return "$point in $low..$high $where"
}

# Facts of the block that binds: the largest delay or the tightest check
proc binding_block {blocks key pick} {
    set best {}
    foreach block $blocks {
        if {![dict exists $block $key]} {
            continue
        }
        set value [dict get $block $key]
        if {$best eq "" || ($pick eq "max" ? $value > [dict get $best $key] : $value < [dict get $best $key])} {
            set best $block
        }
    }
    return $best
}

proc table_facts {pin prefix block} {
    set n 0
    foreach table [dict get $block tables] {
        incr n
        set axes [list [dict get $table axis1] [placement [dict get $table point1] [lrange [dict get $table index1] 0 end]]]
        if {[dict exists $table axis2]} {
            lappend axes [dict get $table axis2] [placement [dict get $table point2] [dict get $table index2]]
        }
        fact $pin "$prefix.table$n" $axes
        if {[dict exists $table value]} {
            fact $pin "$prefix.table$n.value" [dict get $table value]
        }
    }
}

set count 0
foreach path $paths {
    set clock_pin [get_pins $path/clk]
    if {$view eq "model"} {
        set clock_points [list $clock_pin]
    } else {
        set clock_points {}
        foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $path/clk]] {
            if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq "input"} {
                lappend clock_points $leaf
            }
        }
    }
    foreach bit $bits {
        set pin [get_pins -quiet $path/$bit]
        if {$pin eq ""} {
            continue
        }
        set name [get_full_name $pin]
        set direction [get_property $pin direction]
        fact $name direction $direction
        fact $name clock.late [number [get_property [lindex $clock_points 0] arrival_max_rise]]
        fact $name clock.early [number [get_property [lindex $clock_points 0] arrival_min_rise]]
        fact $name clock.slew [slew_of $clock_points max]
        if {$view eq "model"} {
            set port [get_lib_pins -quiet ssbic_tile/$bit]
            fact $name view.capacitance [number [get_property $port capacitance]]
            if {$direction eq "output"} {
                set blocks [dcalc_blocks [dcalc_text $clock_pin $pin max]]
                set block [binding_block $blocks delay max]
                if {$block ne "" && [dict exists $block load]} {
                    fact $name view.edge [dict get $block edge]
                    fact $name view.load [dict get $block load]
                    fact $name view.delay [dict get $block delay]
                    fact $name view.slew [dict get $block slew]
                    table_facts $name view $block
                }
                fact $name pin.arrival [worst_of [list $pin] arrival_max]
                fact $name pin.slew [slew_of [list $pin] max]
                set far {}
                foreach leaf [get_pins -of_objects [get_nets -of_objects $pin]] {
                    if {$leaf ne $pin && [get_property $leaf direction] eq "input"} {
                        lappend far $leaf
                    }
                }
                fact $name far.pins [lmap leaf $far {get_full_name $leaf}]
                fact $name far.arrival [worst_of $far arrival_max]
                fact $name far.slew [slew_of $far max]
            } else {
                fact $name pin.arrival [worst_of [list $pin] arrival_max]
                fact $name pin.slew [slew_of [list $pin] max]
                # The larger check binds at both sides: it moves the required time later for hold
                # and, as a setup time, earlier for setup
                foreach side {max min} what {setup hold} {
                    set blocks [dcalc_blocks [dcalc_text $clock_pin $pin $side]]
                    set block [binding_block $blocks check max]
                    if {$block ne ""} {
                        fact $name view.$what [dict get $block check]
                        fact $name view.$what.edge [dict get $block edge]
                        table_facts $name view.$what $block
                    }
                    fact $name pin.required.$what [required_of [list $pin] $side]
                }
            }
        } else {
            # Leaf pins of the pin's net, inside the tile and beyond it
            set inside {}
            set beyond {}
            set driver {}
            foreach leaf [get_pins -of_objects [get_nets $name]] {
                if {[get_property $leaf is_hierarchical]} {
                    continue
                }
                set own [expr {[string first "$path/" [get_full_name $leaf]] == 0}]
                if {[get_property $leaf direction] eq "output"} {
                    set driver $leaf
                } elseif {$own} {
                    lappend inside $leaf
                } else {
                    lappend beyond $leaf
                }
            }
            if {$driver ne ""} {
                set cell [get_cells -of_objects $driver]
                fact $name driver [list [get_full_name $driver] [get_property $cell ref_name]]
                set from [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
                set block [binding_block [dcalc_blocks [dcalc_text $from $driver max]] delay max]
                if {$block ne "" && [dict exists $block load]} {
                    fact $name driver.load [dict get $block load]
                    fact $name driver.ceff [dict get $block ceff]
                }
                fact $name driver.arrival [worst_of [list $driver] arrival_max]
                fact $name driver.slew [slew_of [list $driver] max]
            }
            if {$direction eq "output"} {
                # The net inside the tile ends at the pin: the far end lies on the top's net and,
                # through another tile's pin, on that tile's net inside
                set beyond {}
                foreach net [get_nets -quiet -of_objects $pin] {
                    foreach other [get_pins -quiet -of_objects $net] {
                        set other_name [get_full_name $other]
                        if {$other_name eq $name || [get_property $other direction] ne "input"} {
                            continue
                        }
                        if {![get_property $other is_hierarchical]} {
                            lappend beyond $other
                            continue
                        }
                        foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $other_name]] {
                            if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq "input"} {
                                lappend beyond $leaf
                            }
                        }
                    }
                }
                fact $name far.pins [lmap leaf $beyond {get_full_name $leaf}]
                fact $name far.arrival [worst_of $beyond arrival_max]
                fact $name far.slew [slew_of $beyond max]
            } else {
                fact $name first.pins [lmap leaf $inside {list [get_full_name $leaf] [get_property [get_cells -of_objects $leaf] ref_name]}]
                fact $name first.arrival [worst_of $inside arrival_max]
                fact $name first.slew [slew_of $inside max]
                fact $name first.required.setup [required_of $inside max]
                fact $name first.required.hold [required_of $inside min]
            }
        }
        incr count
    }
}
# Loads of nets inside the first tile, every PART_INTERNAL-th driver, so that the flat reads can be
# compared on nets that cross no pin
set step [check_env PART_INTERNAL 0]
set internal 0
if {$view eq "flat" && $step > 0} {
    set path [lindex $paths 0]
    set n 0
    foreach driver [get_pins -quiet -filter "direction == output" -of_objects [get_cells -quiet $path/*]] {
        if {[incr n] % $step} {
            continue
        }
        set cell [get_cells -of_objects $driver]
        set from [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
        if {$from eq ""} {
            continue
        }
        set block [binding_block [dcalc_blocks [dcalc_text $from $driver max]] delay max]
        if {$block ne "" && [dict exists $block load]} {
            fact [get_full_name $driver] internal.load [dict get $block load]
            incr internal
        }
    }
}
close $handle
puts "view_parting: $view $::sdc_mode $corner, $count tile pins and $internal inner nets written to $output"
exit 0
