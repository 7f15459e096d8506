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

# The far end of a tile pin's paths: one top port, the same tile, or anything else
proc far_end {pin path} {
    if {[get_property $pin direction] eq "input"} {
        set ends [get_fanin -to $pin -startpoints_only -flat]
    } else {
        set ends [get_fanout -from $pin -endpoints_only -flat]
    }
    if {[llength $ends] == 1 && [get_property [lindex $ends 0] is_port]} {
        return [list port [get_full_name [lindex $ends 0]]]
    }
    set own [llength $ends]
    foreach end $ends {
        if {[string first "$path/" [get_full_name $end]] != 0} {
            set own 0
        }
    }
    return [expr {$own ? "own" : "other"}]
}

# Times that a top port's delays give its paths at setup and hold: the arrival at an input and the
# required time at an output
proc port_times {port} {
    set pin [sta::get_port_pin $port]
    if {[get_property $port direction] eq "input"} {
        set late [lmap edge {rise fall} { slack_value $pin arrival_max_$edge }]
        set early [lmap edge {rise fall} { slack_value $pin arrival_min_$edge }]
        if {"INF" in $late || "INF" in $early} {
            return {INF INF}
        }
        return [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
    }
    set times {}
    foreach side {max min} sign {1 -1} {
        set time INF
        foreach edge {rise fall} {
            set slack [slack_value $pin slack_${side}_$edge]
            set arrival [slack_value $pin arrival_${side}_$edge]
            if {$slack ne "INF" && $arrival ne "INF"} {
                set time [expr {$arrival + $sign * $slack}]
                break
            }
        }
        lappend times $time
    }
    return $times
}

# Total capacitance of each port's net in a level's SPEF, in fF, keyed by port name
proc port_net_capacitance {spef} {
    set handle [open $spef]
    set names {}
    set totals {}
    set scale ""
    set total ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set scale [expr {$value * [dict get {PF 1000.0 FF 1.0} [string toupper $unit]]}]
        } elseif {[regexp {^(\*\d+)\s+(\S+)$} $line -> key name]} {
            dict set names $key [string map {\\ {}} $name]
        } elseif {[regexp {^\*D_NET\s+\S+\s+(\S+)} $line -> total]} {
        } elseif {[regexp {^\*P\s+(\S+)\s} $line -> port]} {
            if {[dict exists $names $port]} {
                set port [dict get $names $port]
            }
            dict set totals [string map {\\ {}} $port] $total
        }
    }
    close $handle
    if {$scale eq ""} {
        error "no *C_UNIT in $spef"
    }
    return [dict map {port total} $totals {expr {$total * $scale}}]
}

# Load that the timer gives a driver: the total of its reduced net
proc driver_load {driver} {
    set cell [get_cells -of_objects $driver]
    foreach from [get_pins -of_objects $cell -filter "direction == input"] {
        sta::redirect_string_begin
        catch {report_dcalc -from $from -to $driver -max -digits 4}
        set text [sta::redirect_string_end]
        if {[regexp {Pi model C2=(\S+) Rpi=\S+ C1=(\S+),} $text -> c2 c1]} {
            return [expr {$c1 + $c2}]
        }
    }
    return ""
}

# The cell pin that drives a net, or "" where a port of the top drives it
proc net_driver {net} {
    foreach leaf [get_pins -quiet -of_objects $net] {
        if {![get_property $leaf is_hierarchical] && ![get_property $leaf is_port]
            && [get_property $leaf direction] eq "output"} {
            return $leaf
        }
    }
    return ""
}

# Nets across the tiles' pins: each driver must see at least the capacitance of every tile net on
# its flat net, as the tile's SPEF gives it. A read that drops a part of a net fails here. A net
# that a tile drives is traced to the driver inside the tile. A net that a port of the top drives
# has no driver cell, and one that a tie cell drives has no delay arc; both are counted apart. Any
# other driver whose load the timer does not report is counted as unread, which fails the check.
proc check_joined_parasitics {paths tile_spef} {
    set tile_caps [port_net_capacitance $tile_spef]
    set nets {}
    foreach path $paths {
        foreach port [dict keys $tile_caps] {
            set pin [get_pins -quiet $path/$port]
            if {$pin eq "" || [get_property $pin direction] ni {input output}} {
                continue
            }
            foreach net [get_nets -quiet -of_objects $pin] {
                dict lappend nets [get_full_name $net] $pin
            }
        }
    }
    set checked 0
    set short {}
    set unread {}
    set undriven 0
    dict for {name pins} $nets {
        set expected 0.0
        set driver ""
        foreach pin [lsort -unique $pins] {
            set expected [expr {$expected + [dict get $tile_caps [lindex [split [get_full_name $pin] /] end]]}]
            if {[get_property $pin direction] eq "output"} {
                set driver [net_driver [get_nets [get_full_name $pin]]]
            }
        }
        if {$driver eq ""} {
            set driver [net_driver [get_nets $name]]
        }
        if {$driver eq "" || [llength [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]] == 0} {
            incr undriven
            continue
        }
        set load [driver_load $driver]
        if {$load eq ""} {
            lappend unread [get_full_name $driver]
            continue
        }
        incr checked
        if {$load < 0.995 * $expected - 0.001} {
            lappend short [list [get_full_name $driver] $load $expected]
        }
    }
    return [list $checked $short $unread $undriven]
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
    if {$view eq "flat"} {
        set joined [check_joined_parasitics $paths [check_corner_file [check_require CHECK_TILE_SPEF] $corner]]
    }

    # Tile pins and the cells that carry their slack
    # In the flat view a tile pin has no timing node of its own. An input's slack is the worst at the
    # cells that it drives inside the tile, and an output's is at its driver.
    set pins {}
    foreach path $paths {
        foreach pin [get_pins -of_objects [get_cells $path]] {
            set name [get_full_name $pin]
            set direction [get_property $pin direction]
            if {[regexp {/(clk|scan_en|tile_first)$} $name] || $direction ni {input output}} {
                continue
            }
            if {$view eq "model"} {
                lappend pins [list $name $direction [list $pin] [far_end $pin $path]]
                continue
            }
            set net [sta::find_net $name]
            if {$net eq "" || $net eq "NULL"} {
                error "no net inside the tile at $name"
            }
            set cells {}
            foreach leaf [get_pins -of_objects $net] {
                if {[get_property $leaf is_hierarchical]} {
                    continue
                }
                if {[get_property $leaf direction] eq $direction} {
                    lappend cells $leaf
                } elseif {$direction eq "output"} {
                    error "tile output $name also drives [get_full_name $leaf] inside the tile"
                }
            }
            if {[llength $cells]} {
                lappend pins [list $name $direction $cells -]
            }
        }
    }

    # Slack with the credit for clock reconvergence, as the timer gives it at each pin
    set credited {}
    foreach item $pins {
        lassign $item name direction cells
        dict set credited $name [list [worst [lmap cell $cells {slack_value $cell slack_max}]] \
            [worst [lmap cell $cells {slack_value $cell slack_min}]]]
    }

    # Slack without that credit
    # The timer's slack at a pin inside a tile takes the credit of the worst path through the register
    # behind it, which may start elsewhere. A tile's bypass input took 55 ps from a hold path that
    # starts inside the tile, while its own path from the top shares 4 ps of the tree. Without the
    # credit every pin's slack is that of its own worst path.
    set ::sta_crpr_enabled 0
    set rows {}
    foreach item $pins {
        lassign $item name direction cells end
        lappend rows [list $direction $name \
            [worst [lmap cell $cells {slack_value $cell slack_max}]] \
            [worst [lmap cell $cells {slack_value $cell slack_min}]] \
            {*}[dict get $credited $name] $end]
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

    # Times of the top's ports
    foreach port [concat [all_inputs] [all_outputs]] {
        lappend rows [list port [get_full_name $port] {*}[port_times $port]]
    }

    set handle [open $output w]
    puts $handle [list worst worst $setup $hold]
    if {$view eq "flat"} {
        puts $handle [list joined {*}$joined]
    }
    foreach row $rows {
        puts $handle $row
    }
    close $handle
    puts [format "%s %s %s: worst setup %.1f ps, hold %.1f ps, %d pins written" \
        $::sdc_mode $corner $view $setup $hold [llength $pins]]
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
set own_pins {}
set own_credit {}
set places {}
set comparisons {}
set joins {}
foreach mode $modes {
    foreach corner $corners {
        set tables {}
        set ports {}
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
                set kind [lindex $line 0]
                if {$kind eq "joined"} {
                    lassign $line kind checked short unread undriven
                    dict set joins "$mode $corner" [list $checked $short $unread $undriven]
                } elseif {$kind eq "port"} {
                    dict set ports $view [lindex $line 1] [lrange $line 2 3]
                } elseif {$kind in {input output} && [llength $line] != 7} {
                    check_result flat_timing 0 "$table was written by an earlier version of this check, run it again without CHECK_REUSE"
                    check_finish
                } else {
                    dict set rows [lindex $line 1] $line
                }
            }
            close $handle
            dict set tables $view $rows
        }
        set place "$mode $corner"
        dict set places $place {0 0 0.0}

        # Worst slack of the flat design
        lassign [dict get $tables flat worst] kind name flat_setup flat_hold
        lappend setup_worst [list $flat_setup $place]
        lappend hold_worst [list $flat_hold $place]

        # Tile pins and top endpoints in both views
        dict for {name row} [dict get $tables flat] {
            lassign $row kind pin flat_max flat_min flat_credited_max flat_credited_min
            if {$kind eq "worst"} {
                continue
            }
            if {$kind eq "input" && $flat_min ne "INF"} {
                lappend input_hold_worst [list $flat_min "$pin, $place"]
            }
            set judged [expr {$kind in {input output}}]
            if {![dict exists $tables model $name]} {
                if {$judged} {
                    lappend unmatched "$pin ($place)"
                }
                continue
            }
            lassign [dict get $tables model $name] model_kind model_pin model_max model_min \
                model_credited_max model_credited_min end

            # Move a path from or to a top port to the model view's time at that port
            # Each view counts the port delays from its own mean clock arrival, and only the flat
            # view's takes in the tiles' registers.
            if {$judged && [lindex $end 0] eq "port"} {
                set port [lindex $end 1]
                set shift {}
                foreach flat_time [dict get $ports flat $port] model_time [dict get $ports model $port] {
                    lappend shift [expr {$flat_time eq "INF" || $model_time eq "INF" ? "INF" : $flat_time - $model_time}]
                }
                set sign [expr {$kind eq "input" ? 1 : -1}]
                foreach side {max min} offset $shift {
                    set value [set flat_$side]
                    if {$value eq "INF"} {
                        continue
                    } elseif {$offset eq "INF"} {
                        lappend unmatched "$side $pin: no time at $port ($place)"
                    } elseif {$side eq "max"} {
                        set flat_max [expr {$value + $sign * $offset}]
                    } else {
                        set flat_min [expr {$value - $sign * $offset}]
                    }
                }
            }

            # Credit inside a tile for paths that leave it and come back
            if {$judged && $end eq "own"} {
                dict set own_pins $model_pin 1
                foreach flat [list $flat_max $flat_min] flat_credited [list $flat_credited_max $flat_credited_min] \
                    model [list $model_max $model_min] model_credited [list $model_credited_max $model_credited_min] {
                    if {"INF" ni [list $flat $flat_credited $model $model_credited]} {
                        lappend own_credit [list [expr {$flat_credited - $flat - $model_credited + $model}] "$pin ($place)"]
                    }
                }
            }

            foreach {flat model what} [list $flat_max $model_max setup $flat_min $model_min hold] {
                set item "$what $pin: model [picoseconds $model], flat [picoseconds $flat] ps ($place)"
                if {$flat eq "INF" && $model eq "INF"} {
                    continue
                } elseif {$model eq "INF"} {
                    lappend unmatched $item
                } elseif {$flat eq "INF"} {
                    incr model_only $judged
                } elseif {$judged} {
                    set difference [expr {abs($flat - $model)}]
                    lappend difference_worst [list $difference $item]
                    lappend comparisons [list $mode $corner $what $pin $model $flat]
                    lassign [dict get $places $place] count over largest
                    dict set places $place [list [incr count] [expr {$over + ($difference > 10)}] \
                        [expr {max($largest, $difference)}]]
                } else {
                    lappend port_difference [list [expr {abs($flat - $model)}] $item]
                }
            }
        }
    }
}

# Every comparison at a tile pin, for the tables of runs/ (scripts/view_parting.py)
set handle [open [file join $folder comparisons.txt] w]
puts $handle "# mode corner check pin model_slack flat_slack (ps), flat moved to the model's port times"
foreach row $comparisons {
    puts $handle $row
}
close $handle

# Closing figures
proc least {items} {
    return [lindex [lsort -real -index 0 $items] 0]
}

# Parasitics joined across the tiles' pins in every flat session
set join_checked 0
set join_short {}
set join_missing {}
set join_unread {}
set join_undriven 0
foreach mode $modes {
    foreach corner $corners {
        if {![dict exists $joins "$mode $corner"]} {
            lappend join_missing "$mode $corner"
            continue
        }
        lassign [dict get $joins "$mode $corner"] checked short unread undriven
        if {$undriven eq ""} {
            lappend join_missing "$mode $corner"
            continue
        }
        incr join_checked $checked
        incr join_undriven $undriven
        foreach item $short {
            lappend join_short [list {*}$item "$mode $corner"]
        }
        foreach driver $unread {
            lappend join_unread "$driver ($mode $corner)"
        }
    }
}
set join_note [expr {$join_undriven ? ", $join_undriven nets driven by ports or tie cells not judged" : ""}]
if {[llength $join_missing] || !$join_checked} {
    check_result flat_parasitics 0 "no joined-net figures from the flat view of [join $join_missing {, }]"
} elseif {[llength $join_unread]} {
    check_result flat_parasitics 0 [format "the load of %d drivers across tile pins was not reported, first %s" \
        [llength $join_unread] [lindex $join_unread 0]] "the timer reports the load of every such driver"
} elseif {[llength $join_short]} {
    lassign [lindex $join_short 0] driver load expected place
    check_result flat_parasitics 0 [format "%d of %d drivers across tile pins see less than the tiles' own nets, first %s: %.3f fF against %.3f fF (%s)" \
        [llength $join_short] $join_checked $driver $load $expected $place] "the flat read keeps every net's capacitance"
} else {
    check_result flat_parasitics 1 "$join_checked drivers across tile pins see at least their tiles' nets$join_note"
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
    # Timed without the credit for clock reconvergence, which errs on the safe side
    lassign [least $input_hold_worst] value place
    check_result tile_input_hold [expr {$value >= 0}] \
        [format "worst %.1f ps at %s, without reconvergence credit" $value $place] "not negative at any tile input"
}
if {[llength $port_difference]} {
    lassign [most $port_difference] value place
    puts [format "Top endpoints, not judged: largest difference %.1f ps, %s" $value $place]
}
if {$model_only} {
    puts "$model_only checks at tile pins are timed in the model alone (the tile view keeps them in every mode)"
}
if {[llength $own_credit]} {
    lassign [most $own_credit] value place
    puts [format "%d tile pins carry paths from a tile back into itself, whose clock path inside the tile flat timing credits by up to %.1f ps (%s). No view can carry that credit, so they are compared without it." \
        [dict size $own_pins] $value $place]
}
dict for {place figures} $places {
    lassign $figures count over largest
    puts [format "%s: %d comparisons, %d over 10 ps, largest %.1f ps" $place $count $over $largest]
}
if {![llength $difference_worst]} {
    check_result model_agreement 0 "no tile pin was compared"
} else {
    lassign [most $difference_worst] value place
    set over 0
    foreach item $difference_worst {
        if {[lindex $item 0] > 10} {
            incr over
        }
    }
    set figure [format "%d comparisons at tile pins, %d over 10 ps, largest %.1f ps, %s" \
        [llength $difference_worst] $over $value $place]
    if {[llength $unmatched]} {
        append figure ", [llength $unmatched] timed flat but not comparable with the model, first [lindex $unmatched 0]"
    }
    check_result model_agreement [expr {$value <= 10 && ![llength $unmatched]}] $figure "within 10 ps"
}
check_finish
