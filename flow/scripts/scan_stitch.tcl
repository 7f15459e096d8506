# Scan chain stitch

# scan_stitch -clock CLOCK -chains N ?-first INDEX? ?-scan_in PORT? ?-scan_out PORT?
#             ?-max_flops COUNT? ?-run COUNT? ?-exclude {PATTERN ..}? ?-through_inverters 0|1?
#
# Stitches the placed scan flops of one clock into N chains by location, from scan_in[INDEX] to
# scan_out[INDEX] onwards. Flops are cut into strips along the edge that holds the scan ports; each
# chain climbs one half of its strip away from that edge and comes back down the other half, so it
# starts and ends near its ports. A flop whose output feeds only the D pin of another flop of the
# clock is followed by that flop in its chain (runs of up to -run flops), which reuses the wire
# and keeps a synchronizer's first stage off the end of a chain. With -through_inverters 1 the
# output may pass an inverter or a buffer on the way, as the kit's flops, which have only QN,
# need behind a synchronizer's first stage. Chains never leave the clock, so no lockup latch is needed. Flops named by -exclude stay
# out; any other flop of the clock without a scan input stops the run.
#
# Note that QN of the kit's scan flops is the inverse of the captured bit in its cell models, so
# a chain inverts at every flop.
proc scan_stitch {args} {
    set options [dict merge {-first 0 -scan_in scan_in -scan_out scan_out -max_flops 400 -run 16 -exclude {}
        -through_inverters 0} $args]
    foreach key {-clock -chains} {
        if {![dict exists $options $key]} { error "scan_stitch: $key is required" }
    }
    set block [ord::get_db_block]
    set clock [dict get $options -clock]
    set chains [dict get $options -chains]
    set first [dict get $options -first]

    # Collect the clock's scan flops that have no chain yet
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL"} { error "scan_stitch: no instance [get_full_name $cell]" }
        set excluded 0
        foreach pattern [dict get $options -exclude] {
            if {[string match $pattern [$inst getName]]} { set excluded 1 }
        }
        if {$excluded} continue
        set scan_in [$inst findITerm SI]
        if {$scan_in eq "NULL"} { error "scan_stitch: [$inst getName] is no scan flop" }
        if {[$scan_in getNet] ne "NULL"} continue
        if {![$inst isPlaced]} { error "scan_stitch: [$inst getName] is not placed" }
        dict set flops [$inst getName] $inst
    }
    set total [dict size $flops]
    if {$total == 0} { error "scan_stitch: clock $clock has no scan flop to stitch" }

    # Find the flop that follows each one straight
    set next {}
    set previous {}
    set steps [expr {[dict get $options -through_inverters] ? 3 : 1}]
    dict for {name inst} $flops {
        set net [[$inst findITerm QN] getNet]
        set load NULL
        for {set step 0} {$step < $steps} {incr step} {
            if {$net eq "NULL" || [llength [$net getBTerms]]} break
            set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
            if {[llength $loads] != 1} break
            set cell [[lindex $loads 0] getInst]
            set outputs [lmap iterm [$cell getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
            if {$step < $steps - 1 && [regexp {^(INV|BUF)} [[$cell getMaster] getName]] && [llength $outputs] == 1} {
                set net [[lindex $outputs 0] getNet]
                continue
            }
            set load [lindex $loads 0]
            break
        }
        if {$load eq "NULL"} continue
        set follower [[$load getInst] getName]
        if {[[$load getMTerm] getName] ne "D" || ![dict exists $flops $follower] || $follower eq $name} continue
        dict set next $name $follower
        dict set previous $follower $name
    }

    # Group flops into runs
    # A run starts at a flop whose predecessor is already taken or that has none. Flops left over
    # after that lie on loops, and each starts a run where the loop is cut.
    set runs {}
    set taken {}
    set progress 1
    while {[dict size $taken] < $total} {
        set progress_before [dict size $taken]
        dict for {start inst} $flops {
            if {[dict exists $taken $start]} continue
            if {$progress && [dict exists $previous $start] && ![dict exists $taken [dict get $previous $start]]} continue
            set run {}
            set name $start
            while {![dict exists $taken $name] && [llength $run] < [dict get $options -run]} {
                lappend run $name
                dict set taken $name 1
                if {![dict exists $next $name]} break
                set name [dict get $next $name]
            }
            lappend runs $run
        }
        set progress [expr {[dict size $taken] > $progress_before}]
    }

    # Choose the axis from the scan ports
    set port [$block findBTerm "[dict get $options -scan_in]\[$first\]"]
    if {$port eq "NULL"} { error "scan_stitch: no port [dict get $options -scan_in]\[$first\]" }
    set die [$block getDieArea]
    set box [$port getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set on_south [expr {abs($y - [$die yMin]) < 0.1 * [$die dy]}]
    set on_north [expr {abs($y - [$die yMax]) < 0.1 * [$die dy]}]
    set along [expr {$on_south || $on_north ? 0 : 1}]
    set away [expr {1 - $along}]
    set climb [expr {$on_north || (!$on_south && abs(([$box xMin] + [$box xMax]) / 2 - [$die xMax]) < 0.1 * [$die dx]) ? "-decreasing" : "-increasing"}]
    set back [expr {$climb eq "-increasing" ? "-decreasing" : "-increasing"}]

    # Place each run at its first flop
    set items {}
    foreach run $runs {
        set bbox [[dict get $flops [lindex $run 0]] getBBox]
        lappend items [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}] $run]
    }
    set items [lsort -real -index $along $items]

    # Cut the strips, one chain each
    set strips {}
    set strip {}
    set count 0
    set done 0
    foreach item $items {
        lappend strip $item
        incr count [llength [lindex $item 2]]
        if {[llength $strips] < $chains - 1 && $done + $count >= $total * ([llength $strips] + 1) / double($chains)} {
            lappend strips $strip
            incr done $count
            set strip {}
            set count 0
        }
    }
    lappend strips $strip
    while {[llength $strips] < $chains} { lappend strips {} }

    # Order and connect each chain
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lindex $strips $chain]
        set half [expr {[llength $strip] / 2}]
        set order [concat [lsort -real $climb -index $away [lrange $strip 0 [expr {$half - 1}]]] \
            [lsort -real $back -index $away [lrange $strip $half end]]]
        set names {}
        foreach item $order { lappend names {*}[lindex $item 2] }
        if {![llength $names]} { error "scan_stitch: chain $chain has no flop" }
        if {[llength $names] > [dict get $options -max_flops]} {
            error "scan_stitch: chain $chain has [llength $names] flops, over [dict get $options -max_flops]"
        }

        set index [expr {$first + $chain}]
        set in_port [$block findBTerm "[dict get $options -scan_in]\[$index\]"]
        set out_port [$block findBTerm "[dict get $options -scan_out]\[$index\]"]
        if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan_stitch: no scan ports for chain $index" }

        # Scan input to the first flop
        set net [$in_port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$in_port getName]]
            $in_port connect $net
        }
        foreach name $names {
            set inst [dict get $flops $name]
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_link_${index}_[llength $lengths]_$name"]
                $output connect $net
            }
        }

        # Last flop to the scan output, in place of its tie
        set old [$out_port getNet]
        if {$old ne "NULL"} {
            $out_port disconnect
            scan_stitch_drop_unread $block $old
        }
        $out_port connect $net
        lappend lengths [llength $names]
        puts "scan_stitch: chain $index of $clock, [llength $names] flops, from [lindex $names 0] to [lindex $names end]"
    }
    puts "scan_stitch: $total flops of $clock in $chains chains, longest [tcl::mathfunc::max {*}$lengths], shortest [tcl::mathfunc::min {*}$lengths]"
    return $lengths
}

# Remove logic that drove a scan output and now drives nothing
proc scan_stitch_drop_unread {block net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set inputs [lmap iterm [$driver getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set iterm
        }]
        set nets [lmap iterm $inputs { $iterm getNet }]
        odb::dbInst_destroy $driver
        foreach input $nets { scan_stitch_drop_unread $block $input }
    }
}
