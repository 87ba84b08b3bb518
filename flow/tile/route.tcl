# Tile routing

source flow/common/read_design.tcl
source flow/common/corners.tcl
read_corner_libraries
read_db $::env(RESULTS)/4_cts.odb
source $::env(RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Read the constraints on estimated wires
# The port budgets count from the mean clock arrival, which needs the wires.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Route globally and refuse overflow
set congestion $::env(RESULTS)/5_1_congestion.rpt
file delete $congestion
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $congestion
set overflow [expr {[file exists $congestion] ? [regexp -all -line {^violation type} [exec cat $congestion]] : 0}]
if {$overflow} {
    error "route: $overflow congested gcell edges in $congestion"
}
flow_note "global route done without overflow"

# Repair timing on the global routes
estimate_parasitics -global_routing
repair_design
# With TILE_CLONE_FANOUT_KEPT at 1 setup repair leaves out the moves that add
# sinks to a cloned register's net, which the tool layer names.
set clone_moves [expr {$::env(TILE_CLONE_FANOUT_KEPT) ? $::env(PNR_CLONE_KEEP_ARGS) : {}}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$clone_moves
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Legalize the repairs and update their routes
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect
check_supplies
flow_note "timing repaired on global routes"

# Report and save the global routes
estimate_parasitics -global_routing
report_corners $::env(RESULTS)/5_1_grt_report.txt
save_stage 5_1_grt

# Route in detail
detailed_route -output_drc $::env(RESULTS)/5_2_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
flow_note "detailed route done"

save_stage 5_2_route
