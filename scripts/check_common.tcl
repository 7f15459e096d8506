# Shared steps of the layout checks

set check_failures 0

proc check_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc check_require {name} {
    set value [check_env $name]
    if {$value eq ""} {
        puts "FAIL inputs: $name is not set"
        exit 2
    }
    return $value
}

proc check_require_file {path} {
    if {![file readable $path]} {
        puts "FAIL inputs: cannot read $path"
        exit 2
    }
    return $path
}

proc check_result {check passed figure {limit ""}} {
    if {$passed} {
        puts "PASS $check: $figure"
    } else {
        if {$limit ne ""} {
            puts "FAIL $check: $figure ($limit)"
        } else {
            puts "FAIL $check: $figure"
        }
        incr ::check_failures
    }
}

# Run one check so that an error inside it counts as its failure
proc check_run {check body} {
    puts "Checking $check"
    if {[catch {uplevel #0 $body} message] == 1} {
        check_result $check 0 "could not run: [lindex [split $message \n] 0]"
    }
}

proc check_finish {} {
    if {$::check_failures} {
        puts "$::check_failures check(s) failed"
        exit 1
    }
    exit 0
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc platform_dir {} {
    set dir [check_env PLATFORM_DIR]
    if {$dir eq ""} {
        set dir [file join [check_require FLOW_HOME] platforms asap7]
    }
    return $dir
}

proc check_read_lefs {extra_lefs} {
    set lef_dir [file join [platform_dir] lef]
    read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
    foreach flavor {R L SL} {
        read_lef [file join $lef_dir asap7sc7p5t_28_${flavor}_1x_220121a.lef]
    }
    foreach lef $extra_lefs {
        read_lef [check_require_file $lef]
    }
}

# Kit Liberty of one corner (SS, TT or FF), in all three flavors
proc check_read_liberty {corner} {
    set lib_dir [file join [platform_dir] lib NLDM]
    puts "Reading the kit's Liberty at $corner"
    catch {suppress_message STA 1212}
    catch {suppress_msg 1212}
    foreach vt {RVT LVT SLVT} {
        foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                           OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                           SEQ_${vt}_${corner}_nldm_220123.lib] {
            read_liberty [check_require_file [file join $lib_dir asap7sc7p5t_$group]]
        }
    }
}

# Read an .odb as it is, or a DEF over the kit's LEFs and any extra LEFs
proc check_read_layout {path extra_lefs} {
    check_require_file $path
    puts "Reading $path"
    if {[file extension $path] eq ".odb"} {
        read_db $path
    } else {
        check_read_lefs $extra_lefs
        read_def $path
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "no block in $path"
    }
    return $block
}

# Kit cells by role, from their names
proc cell_role {master_name} {
    switch -regexp -- $master_name {
        {^(BUF|HB[0-9])} {return buffer}
        {^(INV|CKINV)} {return inverter}
        {^ICG} {return clock_gate}
        {^SDFH} {return scan_flop}
        {^(DFF|SDF)} {return flop}
        {^(DHL|DLL)} {return latch}
        {^(TAPCELL|FILLER|DECAP)} {return physical}
    }
    return logic
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# Follow a net up through buffers, inverters and clock gates to the port that drives it
proc net_source {net} {
    for {set depth 0} {$depth < 200} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [plain_name [$bterm getName]]]
            }
        }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            return [list none [plain_name [$net getName]]]
        }
        set inst [$driver getInst]
        set role [cell_role [[$inst getMaster] getName]]
        if {$role in {buffer inverter}} {
            set net [[input_iterm $inst] getNet]
        } elseif {$role eq "clock_gate"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list cell "[plain_name [$inst getName]]/[[$driver getMTerm] getName]"]
        }
        if {$net eq "NULL"} {
            return [list none "[plain_name [$inst getName]] input"]
        }
    }
    return [list none "over 200 stages"]
}

# Pins reached from a net through buffers and inverters, each with the count of inversions
proc net_loads {net} {
    set loads {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inversions
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list port $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set role [cell_role [[$inst getMaster] getName]]
            if {$role eq "buffer" || $role eq "inverter"} {
                set next [[output_iterm $inst] getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next [expr {$inversions + ($role eq "inverter")}]]
                }
            } else {
                lappend loads [list iterm $iterm $inversions]
            }
        }
    }
    return $loads
}

# Flat design of the top with every tile from its own netlist and parasitics
# This runs in sta, which keeps the hierarchy, so that each level's parasitics join at the
# tiles' pins.
# File of one corner: {corner} stands for SS, TT or FF, and {speed} for slow, typical or fast
proc check_corner_file {pattern corner} {
    set speed [dict get {SS slow TT typical FF fast} $corner]
    return [check_require_file [string map [list "{corner}" $corner "{speed}" $speed] $pattern]]
}

# Both levels' parasitics are read with their coupling capacitance kept. Read without it, a net
# that crosses a tile's pin lost the coupling capacitance that the tile's extraction puts at the
# pin's node: east_real_out[26] of g_row[0].g_col[1] drove 4.24 fF flat, where the tile's own net
# holds 5.47 fF (2.87 fF to ground and 2.61 fF of coupling), the top's 0.80 fF and the far pin
# 0.57 fF (runs/top-15-view-parting.rst). The timer counts kept coupling capacitance to ground, as
# the tile's own sign-off and its timing view do; nets inside one level load the same either way.
# CHECK_SPEF_COUPLING=reduce reads them as before, for the record's comparison only; the flat
# timing check's flat_parasitics then fails.
proc check_read_flat {corner} {
    set coupling [check_env CHECK_SPEF_COUPLING keep]
    if {$coupling eq "keep"} {
        set spef_options -keep_capacitive_coupling
    } elseif {$coupling eq "reduce"} {
        set spef_options {}
    } else {
        puts "FAIL inputs: CHECK_SPEF_COUPLING is $coupling, not keep or reduce"
        exit 2
    }
    if {[info commands ord::get_db_block] ne ""} {
        puts "FAIL inputs: the flat design is read in sta, not openroad"
        exit 2
    }
    set tile_netlist [check_require_file [check_require CHECK_TILE_NETLIST]]
    set top_netlist [check_require_file [check_require CHECK_TOP_NETLIST]]
    set tile_spef [check_corner_file [check_require CHECK_TILE_SPEF] $corner]
    set top_spef [check_corner_file [check_require CHECK_TOP_SPEF] $corner]
    check_read_liberty $corner
    puts "Reading $tile_netlist and $top_netlist"
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design ssbic
    check_read_sdc [check_require CHECK_SDC]
    puts "Reading $top_spef"
    read_spef {*}$spef_options $top_spef
    set paths [check_tile_paths]
    puts "Reading $tile_spef for [llength $paths] tiles"
    foreach path $paths {
        read_spef {*}$spef_options -path $path $tile_spef
    }
    return $paths
}

proc check_tile_paths {} {
    set paths {}
    foreach cell [get_cells -quiet -filter "ref_name == ssbic_tile" *] {
        set path [get_full_name $cell]
        if {![regexp {^g_row\[\d+\]\.g_col\[\d+\]\.u_tile$} $path]} {
            error "tile instance $path has no row and column in its name"
        }
        lappend paths $path
    }
    if {![llength $paths]} {
        error "no instances of ssbic_tile in the top"
    }
    return [lsort -dictionary $paths]
}

proc check_read_sdc {sdc} {
    check_require_file $sdc
    puts "Reading $sdc in mode $::sdc_mode"
    set ::env(SIGNOFF_MODE) $::sdc_mode
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
