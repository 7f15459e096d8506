# Metal revision 1: connect the spare cells and route the changed nets
# Works on the base level's final database. Only the nets that the edits change are routed again;
# every other net keeps its wires. The router moves neighbouring wires when it can, so in a scratch
# copy every other net is made special, with its wires as fixed shapes, the changed nets are routed
# there, and their wiring is then spliced into the edited DEF (flow/scripts/eco_splice.py).

set here [file dirname [info script]]
source [file join $here open.tcl]

read_db $::env(TOP_ECO_BASE_BUILD)/final.odb
set block [ord::get_db_block]
set eco $::env(TOP_BUILD)/eco

# Edits
proc eco_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
}

proc eco_connect {inst_name pin net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "eco: no net $net_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $pin on $inst_name" }
    # Spare cells and their tie nets are kept from repair by do-not-touch
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    incr ::eco_connections
}

set eco_connections 0
source $eco/edits.tcl
puts "eco: $eco_connections pins connected, [llength $eco_changed_nets] nets changed"

# Take the changed nets' wires off
foreach name $eco_changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
write_def $eco/edited.def
write_db $eco/edited.odb

# Hold every other net: its wires become the shapes of a special net
set changed [dict create]
foreach name $eco_changed_nets { dict set changed $name 1 }
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held by $shapes fixed shapes"

# Route the changed nets
read_top_constraints
set_routing_layers -signal $::env(TOP_ROUTE_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(TOP_ROUTE_LAYERS) $::env(TOP_LAYER_ADJUSTMENT)
global_route -congestion_report_file $eco/congestion.rpt
set layers [split $::env(TOP_ROUTE_LAYERS) -]
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
    -output_drc $eco/route_drc.rpt
write_def $eco/routed.def
puts "eco: changed nets routed"
