# Top routing

source flow/common/read_design.tcl
source flow/common/corners.tcl
read_corner_libraries
read_liberty -corner ss $::env(TOP_TILE_LIB)
read_liberty -corner ff $::env(TOP_TILE_FAST_LIB)
read_liberty -corner ss $::env(TOP_SRAM_LIB)
read_liberty -corner ff $::env(TOP_SRAM_LIB)
read_lef $::env(TOP_TILE_LEF)
read_lef $::env(TOP_SRAM_LEF)
read_db $::env(RESULTS)/4_cts.odb
source $::env(RC_TCL)
set_dont_use $::env(TOP_DONT_USE)
set_wire_rc -clock -layer $::env(TOP_CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Refuse a tile abstract without blockages
# The top routes over the tiles on M7 alone. An abstract of the placed tile has
# no obstruction over its cells, and the router would then wire through them.
set tile [[ord::get_db] findMaster sca_tile]
foreach layer {M1 M2 M3 M4 M5 M6} {
    set covered 0
    foreach box [$tile getObstructions] {
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= 0 && [$box yMin] <= 0 &&
                [$box xMax] >= [$tile getWidth] && [$box yMax] >= [$tile getHeight]} {
            set covered 1
        }
    }
    if {!$covered} {
        error "route: the tile abstract $::env(TOP_TILE_LEF) has no obstruction over the whole tile on $layer"
    }
}
flow_note "tile abstract blocks M1 to M6"

# Refuse ports beside the supply straps
# A port in the 72 nm between a VDD and a VSS strap has no way out for the
# router, and one clear track was not enough where a strap ends just above the
# port. The floorplan keeps two tracks clear of the straps and of the next port.
set unit [expr {double([$block getDbUnitsPerMicron])}]
set pin_layer $::env(TOP_PIN_LAYER)
set track [expr {round(0.048 * $unit)}]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $pin_layer && [$box yMin] < 2 * $unit} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
}
set ports {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq $pin_layer && [$box yMin] == 0} {
                dict set ports [$term getName] [list [$box xMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
proc port_is_clear {x0 x1 straps ports name track} {
    foreach strap $straps {
        lassign $strap s0 s1
        if {$x0 < $s1 + 2 * $track && $x1 > $s0 - 2 * $track} {
            return 0
        }
    }
    dict for {other box} $ports {
        if {$other ne $name && abs([lindex $box 0] - $x0) < 2 * $track} {
            return 0
        }
    }
    return 1
}
set crowded {}
dict for {name box} $ports {
    lassign $box x0 x1 y1
    if {![port_is_clear $x0 $x1 $straps $ports $name $track]} {
        lappend crowded $name
    }
}
if {[llength $crowded]} {
    error "route: [llength $crowded] ports lie within two tracks of a $pin_layer strap or port: [lrange $crowded 0 9]"
}
flow_note "[dict size $ports] ports clear of the $pin_layer straps"

# Read the constraints on estimated wires
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Keep the trunk's nets to their own layers
source flow/top/trunk.tcl
flow_note "[route_trunk_on_its_layers] trunk nets routed on $::env(TOP_TRUNK_LAYERS)"

# Route globally and refuse overflow
set congestion $::env(RESULTS)/5_1_congestion.rpt
file delete $congestion
set_global_routing_layer_adjustment $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    $::env(TOP_ROUTING_ADJUSTMENT)
global_route -congestion_report_file $congestion
set overflow [expr {[file exists $congestion] ? [regexp -all -line {^violation type} [exec cat $congestion]] : 0}]
if {$overflow} {
    error "route: $overflow congested gcell edges in $congestion"
}
flow_note "global route done without overflow"

# Repair timing on the global routes
# Slews are repaired with 10% to spare. Without it, one net that the repair had
# split into a chain of buffers reached 340 ps at sign-off's slow corner, over
# the limit of 320.
# The tool layer may add settings of its own for the repair.
eval $::env(TOP_PNR_REPAIR_SETTINGS)
eval $::env(TOP_PNR_PORT_SETTINGS)
estimate_parasitics -global_routing
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) {*}$::env(TOP_PNR_REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)

# Legalize the repairs and update their routes
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect
check_supplies
flow_note "timing repaired on global routes"

estimate_parasitics -global_routing
report_corners $::env(RESULTS)/5_1_grt_report.txt
save_stage 5_1_grt

# Route in detail, the trunk's nets first
set trunk_names [lmap net [trunk_nets] {$net getName}]
detailed_route -output_drc $::env(RESULTS)/5_2_route_drc.rpt \
    -bottom_routing_layer $::env(TOP_MIN_ROUTING_LAYER) -top_routing_layer $::env(TOP_MAX_ROUTING_LAYER) \
    {*}$::env(TOP_PNR_ROUTE_FIRST) $trunk_names
flow_note "detailed route done"

# Route the trunk again where another wire came within its spacing
# Where the router finds no room for the trunk's rule it writes the wire at
# the layer's own spacing, and in the spine that happened over 80 to 140 um of
# some layouts. The trunk spacing check finds the places; the trunk nets there
# and the nets beside them lose their wires and are routed again, the trunk
# first, for up to TOP_TRUNK_ROUTE_ROUNDS rounds.
for {set round 1} {1} {incr round} {
    write_def $::env(RESULTS)/5_2_route.def
    set failed [catch {exec python3 flow/top/trunk_spacing.py --def $::env(RESULTS)/5_2_route.def \
        --nets $::env(TOP_TRUNK_NET_PATTERN) {*}$::env(TOP_TRUNK_SPACING_ARGS) \
        --out $::env(RESULTS)/5_2_trunk_spacing.txt} text]
    if {!$failed} {
        flow_note "trunk spacing held"
        break
    }
    set offenders [dict create]
    foreach {line trunk other} [regexp -all -inline -line {^FAIL (\S+) \S+ on M\d: \S+ um to (\S+) \(} $text] {
        dict set offenders $trunk 1
        dict set offenders $other 1
    }
    if {![dict size $offenders] || $round > $::env(TOP_TRUNK_ROUTE_ROUNDS)} {
        puts $text
        error "route: the trunk spacing check fails after [expr {$round - 1}] rounds of routing again"
    }
    set cleared 0
    foreach name [dict keys $offenders] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    flow_note "trunk spacing round $round: $cleared nets routed again"
    detailed_route -output_drc $::env(RESULTS)/5_2_route_drc.rpt \
        -bottom_routing_layer $::env(TOP_MIN_ROUTING_LAYER) -top_routing_layer $::env(TOP_MAX_ROUTING_LAYER) \
        {*}$::env(TOP_PNR_ROUTE_FIRST) $trunk_names
}

save_stage 5_2_route
write_def $::env(RESULTS)/5_2_route.def
