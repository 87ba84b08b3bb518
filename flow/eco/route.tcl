# Top ECO: detailed routing of the changed nets

source flow/eco/read_top.tcl
read_db $::env(RESULTS)/5_1_grt.odb
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

# Route the nets that have no wire
# The router keeps every routed net and wires the changed ones alone.
detailed_route -output_drc $::env(RESULTS)/5_2_route_drc.rpt \
    -bottom_routing_layer $::env(ECO_MIN_ROUTING_LAYER) -top_routing_layer $::env(ECO_MAX_ROUTING_LAYER)
flow_note "detailed route done"

# Record the layers of the changed nets' wires
set block [ord::get_db_block]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set used {}
set list [open $::env(RESULTS)/eco_nets.txt]
foreach name [split [string trim [read $list]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "eco: $name has no wire after routing"
    }
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [[$via getBottomLayer] getName]/[[$via getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        dict incr used $layer
    }
}
close $list
set record [open $::env(RESULTS)/eco_layers.txt w]
dict for {layer count} $used {
    puts $record "$layer $count"
}
close $record
flow_note "changed nets' shapes by layer: $used"

save_stage 5_2_route
