# Flat timing across the hierarchy

source [file join [file dirname [info script]] check_common.tcl]

set script [file normalize [info script]]
set view [check_env CHECK_VIEW]

proc slack_value {pin kind} {
    set value [get_property $pin $kind]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return INF
    }
    return $value
}

proc picoseconds {value} {
    return [expr {$value eq "INF" ? "INF" : [format %.1f $value]}]
}

proc worst {values} {
    set result INF
    foreach value $values {
        if {$value ne "INF" && ($result eq "INF" || $value < $result)} {
            set result $value
        }
    }
    return $result
}

if {$view ne ""} {
    # One view, corner and mode in this session
    set corner [check_require CHECK_CORNER]
    set ::sdc_mode [check_require CHECK_MODE]
    set output [check_require CHECK_OUTPUT]

    if {$view eq "flat"} {
        set paths [check_read_flat $corner]
    } elseif {$view eq "model"} {
        # Time the top as sign-off does, with each tile by its Liberty view
        set top_netlist [check_require_file [check_require CHECK_TOP_NETLIST]]
        set tile_lib [check_corner_file [check_require CHECK_TILE_LIB] $corner]
        set top_spef [check_corner_file [check_require CHECK_TOP_SPEF] $corner]
        check_read_liberty $corner
        puts "Reading $tile_lib"
        read_liberty $tile_lib
        puts "Reading $top_netlist"
        read_verilog $top_netlist
        link_design ssbic
        check_read_sdc [check_require CHECK_SDC]
        puts "Reading $top_spef"
        read_spef $top_spef
        set paths [check_tile_paths]
    } else {
        puts "FAIL inputs: CHECK_VIEW is $view, not flat or model"
        exit 2
    }
    set setup [worst_slack -max]
    set hold [worst_slack -min]

    # Slack at every tile input
    # In the flat view a tile input has no timing node of its own, so its slack is the worst
    # at the cells that it drives inside the tile.
    set rows {}
    foreach path $paths {
        foreach pin [get_pins -of_objects [get_cells $path] -filter "direction == input"] {
            set name [get_full_name $pin]
            if {[regexp {/(clk|scan_en|tile_first)$} $name]} {
                continue
            }
            if {$view eq "model"} {
                set loads [list $pin]
            } else {
                set net [sta::find_net $name]
                if {$net eq "" || $net eq "NULL"} {
                    error "no net inside the tile at $name"
                }
                set loads {}
                foreach load [get_pins -of_objects $net] {
                    if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
                        lappend loads $load
                    }
                }
            }
            if {![llength $loads]} {
                continue
            }
            lappend rows [list tile $name \
                [worst [lmap load $loads {slack_value $load slack_max}]] \
                [worst [lmap load $loads {slack_value $load slack_min}]]]
        }
    }

    # Slack at the top's own registers and outputs
    foreach pin [all_registers -data_pins] {
        set name [get_full_name $pin]
        if {[string match *u_tile/* $name]} {
            continue
        }
        lappend rows [list top $name [slack_value $pin slack_max] [slack_value $pin slack_min]]
    }
    foreach port [all_outputs] {
        set pin [sta::get_port_pin $port]
        lappend rows [list top [get_full_name $port] [slack_value $pin slack_max] [slack_value $pin slack_min]]
    }

    set handle [open $output w]
    puts $handle [list worst worst $setup $hold]
    foreach row $rows {
        puts $handle $row
    }
    close $handle
    puts [format "%s %s %s: worst setup %.1f ps, hold %.1f ps, %d pins written" \
        $::sdc_mode $corner $view $setup $hold [llength $rows]]
    exit 0
}

# Run every view, corner and mode in a session of its own, a few at a time
set executable [check_env STA_EXE sta]
set folder [check_env CHECK_FOLDER build/checks/flat_timing]
file mkdir $folder
set corners [check_env CHECK_CORNERS {SS TT FF}]
set modes [check_env CHECK_MODES {func shift}]
set jobs [expr {min(4, max(1, [check_env CHECK_JOBS 3]))}]

set runs {}
foreach mode $modes {
    foreach corner $corners {
        foreach view {model flat} {
            lappend runs [list $mode $corner $view]
        }
    }
}
for {set first 0} {$first < [llength $runs]} {incr first $jobs} {
    set running {}
    foreach run [lrange $runs $first [expr {$first + $jobs - 1}]] {
        lassign $run mode corner view
        set table [file join $folder "$mode.$corner.$view.txt"]
        set log [file join $folder "$mode.$corner.$view.log"]
        if {[check_env CHECK_REUSE] eq "1" && [file exists $table]} {
            puts "Reusing $table"
            continue
        }
        file delete $table
        puts "Timing $view view, $mode at $corner (log in $log)"
        set channel [open "|env CHECK_VIEW=$view CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_OUTPUT=$table $executable -no_init -exit $script >& $log" w]
        lappend running $channel
    }
    foreach channel $running {
        catch {close $channel}
    }
}

# Read the tables
set setup_worst {}
set hold_worst {}
set input_hold_worst {}
set difference_worst {}
set port_difference {}
set unmatched {}
set model_only 0
foreach mode $modes {
    foreach corner $corners {
        set tables {}
        foreach view {model flat} {
            set table [file join $folder "$mode.$corner.$view.txt"]
            set log [file join $folder "$mode.$corner.$view.log"]
            set handle [open $log]
            set text [read $handle]
            close $handle
            foreach line [split $text \n] {
                if {[regexp {^(FAIL|Error|.* worst setup )} $line]} {
                    puts "  $line"
                }
            }
            if {![file exists $table]} {
                check_result flat_timing 0 "$view view of $mode at $corner did not finish (log in $log)"
                check_finish
            }
            set handle [open $table]
            set rows {}
            foreach line [split [string trim [read $handle]] \n] {
                dict set rows [lindex $line 1] $line
            }
            close $handle
            dict set tables $view $rows
        }
        set place "$mode $corner"

        # Worst slack of the flat design
        lassign [dict get $tables flat worst] kind name flat_setup flat_hold
        lappend setup_worst [list $flat_setup $place]
        lappend hold_worst [list $flat_hold $place]

        # Tile inputs and top endpoints in both views
        dict for {name row} [dict get $tables flat] {
            lassign $row kind pin flat_max flat_min
            if {$kind eq "worst"} {
                continue
            }
            if {$kind eq "tile" && $flat_min ne "INF"} {
                lappend input_hold_worst [list $flat_min "$pin, $place"]
            }
            # Paths from the top's ports count from the mean clock arrival, which the two views find
            # apart by a constant, so they are compared for information only.
            set judged [expr {$kind eq "tile" && ![regexp {/scan_in\[\d+\]$} $pin]}]
            if {![dict exists $tables model $name]} {
                if {$judged} {
                    lappend unmatched "$pin ($place)"
                }
                continue
            }
            lassign [dict get $tables model $name] model_kind model_pin model_max model_min
            foreach {flat model what} [list $flat_max $model_max setup $flat_min $model_min hold] {
                set item "$what $pin: model [picoseconds $model], flat [picoseconds $flat] ps ($place)"
                if {$flat eq "INF" && $model eq "INF"} {
                    continue
                } elseif {$model eq "INF"} {
                    lappend unmatched $item
                } elseif {$flat eq "INF"} {
                    incr model_only
                } elseif {$judged} {
                    lappend difference_worst [list [expr {abs($flat - $model)}] $item]
                } else {
                    lappend port_difference [list [expr {abs($flat - $model)}] $item]
                }
            }
        }
    }
}

# Closing figures
proc least {items} {
    return [lindex [lsort -real -index 0 $items] 0]
}
proc most {items} {
    return [lindex [lsort -real -decreasing -index 0 $items] 0]
}
lassign [least $setup_worst] value place
check_result flat_setup [expr {$value >= 0}] [format "worst %.1f ps (%s)" $value $place] "not negative"
lassign [least $hold_worst] value place
check_result flat_hold [expr {$value >= 0}] [format "worst %.1f ps (%s)" $value $place] "not negative"
if {![llength $input_hold_worst]} {
    check_result tile_input_hold 0 "no tile input was timed for hold"
} else {
    lassign [least $input_hold_worst] value place
    check_result tile_input_hold [expr {$value >= 0}] \
        [format "worst %.1f ps at %s" $value $place] "not negative at any tile input"
}
if {[llength $port_difference]} {
    lassign [most $port_difference] value place
    puts [format "Top endpoints and tile scan inputs, not judged: largest difference %.1f ps, %s" $value $place]
}
if {$model_only} {
    puts "$model_only checks at tile inputs are timed in the model alone (the tile view keeps them in every mode)"
}
if {![llength $difference_worst]} {
    check_result model_agreement 0 "no tile input was compared"
} else {
    lassign [most $difference_worst] value place
    set over 0
    foreach item $difference_worst {
        if {[lindex $item 0] > 10} {
            incr over
        }
    }
    set figure [format "%d comparisons at tile inputs, %d over 10 ps, largest %.1f ps, %s" \
        [llength $difference_worst] $over $value $place]
    if {[llength $unmatched]} {
        append figure ", [llength $unmatched] timed flat but not in the model, first [lindex $unmatched 0]"
    }
    check_result model_agreement [expr {$value <= 10 && ![llength $unmatched]}] $figure "within 10 ps"
}
check_finish
