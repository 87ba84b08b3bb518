# Top hold repair on the extracted wires

source flow/common/read_design.tcl
source flow/common/corners.tcl
source flow/top/hold.tcl
source flow/top/trunk.tcl
read_corner_libraries
read_liberty -corner ss $::env(TOP_TILE_LIB)
read_liberty -corner ff $::env(TOP_TILE_FAST_LIB)
read_liberty -corner ss $::env(TOP_SRAM_LIB)
read_liberty -corner ff $::env(TOP_SRAM_LIB)
read_lef $::env(TOP_TILE_LEF)
read_lef $::env(TOP_SRAM_LEF)
read_db $::env(RESULTS)/5_2_route.odb
source $::env(RC_TCL)
set_dont_use $::env(TOP_DONT_USE)
set_wire_rc -clock -layer $::env(TOP_CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    $::env(TOP_ROUTING_ADJUSTMENT)
route_trunk_on_its_layers
set block [ord::get_db_block]

# Time on sign-off's extraction of the routed top
foreach corner {ss ff} {
    read_spef -corner $corner $::env(RESULTS)/5_2_route.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
report_corners $::env(RESULTS)/5_3_hold_before.txt

# Record every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# Repair hold in both modes, with the kit's delay cells freed
# A port input needs about 56 ps at FF, five of the smallest buffers or two
# delay cells. The delay cells stay barred for every other repair.
eval $::env(TOP_PNR_REPAIR_SETTINGS)
eval $::env(TOP_PNR_PORT_SETTINGS)
global_route -start_incremental

# Repair slews and loads on the extracted wires
# The repair on the global routes works from their estimate, which left a net
# of the 1,200 MHz grade 11 ps over the slew limit on its routed wire. With
# TOP_HOLD_SLEW_REPAIR at 1 the repair runs again here, ahead of the hold
# repair, and its cells are legalized and routed with the hold cells.
if {$::env(TOP_HOLD_SLEW_REPAIR)} {
    repair_design -slew_margin $::env(TOP_SLEW_MARGIN) {*}$::env(TOP_PNR_REPAIR_DESIGN_ARGS)
    flow_note "slews and loads repaired on the extracted wires"
}
unset_dont_use [get_lib_cells $::env(TOP_HOLD_CELLS)]
repair_hold_both_modes 5_3_hold $::env(TOP_HOLD_MARGIN) $::env(TOP_SHIFT_HOLD_MARGIN) $::env(TOP_SETUP_MARGIN)
set_dont_use $::env(TOP_DONT_USE)

# Legalize the new and resized cells alone
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed_cells $inst
        continue
    }
    lassign [dict get $before $name] master x y status
    if {[[$inst getMaster] getName] ne $master} {
        lappend changed_cells $inst
    } elseif {$status in {PLACED}} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"
            && [lindex [dict get $before $name] 3] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
flow_note "[llength $changed_cells] cells added or resized"

# Clear the wires of every net on a changed cell
set changed_nets [dict create]
foreach inst $changed_cells {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
global_connect
check_supplies
flow_note "[dict size $changed_nets] nets to route again"

# Route the changed nets in detail
# The router keeps every routed net and wires those that have no wire.
detailed_route -output_drc $::env(RESULTS)/5_3_hold_drc.rpt \
    -bottom_routing_layer $::env(TOP_MIN_ROUTING_LAYER) -top_routing_layer $::env(TOP_MAX_ROUTING_LAYER)
dict for {name net} $changed_nets {
    if {[$net getWire] eq "NULL"} {
        error "hold: $name has no wire after routing"
    }
}
flow_note "detailed route of the changed nets done"

save_stage 5_3_hold
