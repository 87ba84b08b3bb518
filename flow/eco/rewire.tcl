# Top ECO on spare gates: rewiring and global routes

source flow/eco/read_top.tcl
read_db $::env(ECO_START)
source $::env(RC_TCL)
set_wire_rc -clock -layer $::env(TOP_CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(ECO_MIN_ROUTING_LAYER)-$::env(ECO_MAX_ROUTING_LAYER) \
    -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    $::env(TOP_ROUTING_ADJUSTMENT)
set block [ord::get_db_block]

# Record every cell of the start
proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $places
}
set start_places [cell_places $block]
set start_held {}
foreach inst [$block getInsts] {
    dict set start_held [$inst getName] [$inst isDoNotTouch]
}
flow_note "[dict size $start_places] start cells"

# Rewire the spares
# The fill stays, since the change may touch metal alone.
global_route -start_incremental
source $::env(ECO_PATCH_TCL)
flow_note "[llength $eco_spares] spare gates rewired"

# Refuse a change to any cell
# A metal-only change keeps every cell, its master and its place.
set final_places [cell_places $block]
set changed 0
dict for {name place} $start_places {
    if {![dict exists $final_places $name]} {
        flow_note "removed: $name"
        incr changed
    } elseif {[dict get $final_places $name] ne $place} {
        flow_note "changed: $name [dict get $final_places $name] from $place"
        incr changed
    }
}
dict for {name place} $final_places {
    if {![dict exists $start_places $name]} {
        flow_note "added: $name"
        incr changed
    }
}
if {$changed} {
    error "eco: $changed cells added, removed, moved or resized"
}

# Refuse an open input or a second driver
# Every signal pin of a used spare must sit on a net whose only driver is one
# output. Only the used spares may lose their dont_touch.
foreach inst $eco_spares {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] eq "NULL"} {
            error "eco: [$inst getName]/[[$term getMTerm] getName] left open"
        }
        if {[$term isOutputSignal]} {
            set drivers 0
            foreach other [[$term getNet] getITerms] {
                incr drivers [$other isOutputSignal]
            }
            if {$drivers != 1 || [llength [[$term getNet] getBTerms]]} {
                error "eco: [[$term getNet] getName] has $drivers drivers"
            }
        }
    }
}
set held 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$inst in $eco_spares} {
        if {[$inst isDoNotTouch]} {
            error "eco: used spare $name is still dont_touch"
        }
    } elseif {[$inst isDoNotTouch] != [dict get $start_held $name]} {
        error "eco: $name changed its dont_touch"
    } elseif {[string match spare_* $name] && [$inst isDoNotTouch]} {
        incr held
    }
}
flow_note "$held other spare cells held dont_touch"

# Clear the wires of every net whose pins changed
set changed {}
foreach net [lsort -unique $eco_nets] {
    lappend changed [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
global_connect
check_supplies

# Write the list of changed nets for the router and the record
set list [open $::env(RESULTS)/eco_nets.txt w]
puts $list [join [lsort $changed] "\n"]
close $list
set list [open $::env(RESULTS)/eco_spares.txt w]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        puts $list "[$inst getName] [[$inst getMaster] getName] dont_touch [$inst isDoNotTouch]"
    }
}
close $list
flow_note "[llength $changed] nets to route: [lsort $changed]"

save_stage 5_1_grt
