# Scan flop swap

# scan_swap ?-enable PORT? ?-gates PATTERN? ?-twins {PLAIN SCAN ..}? ?-exclude {PATTERN ..}?
#
# Replaces every plain flop by its scan twin of the same size and threshold, joins SE to the scan
# enable port and leaves SI open for scan_stitch. Clock gates get the scan enable on their test
# input (SE). A flop without a twin stops the run, because it would be left out of every chain.
# ASAP7 scan flops have no asynchronous reset, so such flops must not reach this step. Flops named
# by -exclude stay as they are and out of the chains.
proc scan_swap {args} {
    set options [dict merge {-enable scan_en -gates ICG* -twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3} -exclude {}} $args]
    set db [ord::get_db]
    set block [ord::get_db_block]
    set twins [dict get $options -twins]

    # Find the scan enable
    set enable_name [dict get $options -enable]
    set enable_port [$block findBTerm $enable_name]
    if {$enable_port eq "NULL"} { error "scan_swap: no port $enable_name" }
    set enable [$enable_port getNet]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block $enable_name]
        $enable_port connect $enable
    }

    # Swap flops and join clock gates
    set swapped 0
    set gates 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^([A-Za-z0-9]+)_(.+)$} [$master getName] -> base flavor]} continue
        if {[string match [dict get $options -gates] $base]} {
            set test [$inst findITerm SE]
            set old [$test getNet]
            if {$old ne $enable} {
                if {$old ne "NULL"} { $test disconnect }
                $test connect $enable
                scan_swap_drop_unread $block $old
            }
            incr gates
            continue
        }
        if {![dict exists $twins $base]} {
            set excluded 0
            foreach pattern [dict get $options -exclude] {
                if {[string match $pattern [$inst getName]]} { set excluded 1 }
            }
            if {$excluded} continue
            if {[regexp {^(DFF|DHL|DLL)} $base]} {
                error "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
            }
            continue
        }
        set scan_master [$db findMaster "[dict get $twins $base]_$flavor"]
        if {$scan_master eq "NULL"} { error "scan_swap: no master [dict get $twins $base]_$flavor" }

        # Rebuild the instance under its own name
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "scan_swap: $swapped flops swapped for scan flops, $gates clock gates on $enable_name"
    return $swapped
}

# Remove a net that nothing reads any more, and the tie cell that drove it
proc scan_swap_drop_unread {block net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach driver $drivers {
        set inputs [lmap iterm [$driver getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {![llength $inputs]} { odb::dbInst_destroy $driver }
    }
    odb::dbNet_destroy $net
}
