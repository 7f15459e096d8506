# Layout faults for the floorplan and clock tree checks

source [file join [file dirname [info script]] .. .. .. scripts check_common.tcl]

set fault [check_require FAULT]
set output [check_require FAULT_OUTPUT]
set block [check_read_layout [check_require CHECK_DATABASE] [check_env CHECK_LEFS]]
set dbu [$block getDbUnitsPerMicron]

proc first_flop {net} {
    foreach load [net_loads $net] {
        lassign $load kind object
        if {$kind eq "iterm" && [cell_role [[[$object getInst] getMaster] getName]] in {scan_flop flop}} {
            return [$object getInst]
        }
    }
    error "no flop on [$net getName]"
}

switch $fault {
    pin_moved {
        # Move clean_out[5] one micron east, away from clean_in[5]
        set bterm [$block findBTerm "clean_out\[5\]"]
        set box [[lindex [$bterm getBPins] 0] getBoxes]
        set box [lindex $box 0]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu + 1.0}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        place_pin -pin_name "clean_out\[5\]" -layer M5 -location [list $x $y] -force_to_die_boundary
    }
    chain_cut {
        # Feed the sixth flop of chain 3 from scan_in[3] too, so that the chain forks
        set net [[$block findBTerm "scan_in\[3\]"] getNet]
        set flop [first_flop $net]
        for {set count 1} {$count < 6} {incr count} {
            foreach load [net_loads [[$flop findITerm QN] getNet]] {
                lassign $load kind object
                if {$kind eq "iterm" && [[$object getMTerm] getName] eq "SI"} {
                    set flop [$object getInst]
                    break
                }
            }
        }
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        puts "SI of [$flop getName] moved to scan_in\[3\]"
    }
    spare_untied {
        # Take the first spare inverter's input off its tie
        set inst [$block findInst spare_0_1_INVx2]
        if {$inst eq "NULL"} { error "no spare_0_1_INVx2" }
        [$inst findITerm A] disconnect
        puts "A of [$inst getName] left open"
    }
    tile_rotated {
        set inst [$block findInst {g_row[1].g_col[2].u_tile}]
        if {$inst eq "NULL"} {
            set inst [$block findInst {g_row\[1\].g_col\[2\].u_tile}]
        }
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus $status
        puts "[$inst getName] set to MX"
    }
    clock_delayed {
        # Put three buffers ahead of the clock pin of the flop that captures raw_in[0]
        set flop [first_flop [[$block findBTerm "raw_in\[0\]"] getNet]]
        set clock_pin [$flop findITerm CLK]
        set net [$clock_pin getNet]
        set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
        lassign [$flop getLocation] x y
        for {set index 0} {$index < 3} {incr index} {
            set buffer [odb::dbInst_create $block $master "fault_clock_buffer_$index"]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block "fault_clock_net_$index"]
            [$buffer findITerm Y] connect $net
        }
        $clock_pin disconnect
        $clock_pin connect $net
        puts "three buffers ahead of [$flop getName]/CLK"
    }
    plain_flop {
        # Add a flop without scan on the clock net
        set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
        set flop [odb::dbInst_create $block $master fault_plain_flop]
        lassign [[lindex [$block getInsts] 0] getLocation] x y
        $flop setLocation $x $y
        $flop setPlacementStatus PLACED
        [$flop findITerm CLK] connect [[$block findBTerm clk] getNet]
        puts "added [$flop getName]"
    }
    die_widened {
        # Widen the die by a tenth
        set die [$block getDieArea]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] / 10}] [$die yMax]]
        puts "die widened to [um [[$block getDieArea] dx]] um"
    }
    default {
        error "unknown fault $fault"
    }
}

file mkdir [file dirname $output]
write_def $output
puts "Wrote $output"
