# Top ECO: detailed routing of the changed nets

source flow/common/read_design.tcl
source flow/common/corners.tcl
read_corner_libraries
read_liberty -corner ss $::env(TOP_TILE_LIB)
read_liberty -corner ff $::env(TOP_TILE_FAST_LIB)
read_liberty -corner ss $::env(TOP_SRAM_LIB)
read_liberty -corner ff $::env(TOP_SRAM_LIB)
read_lef $::env(TOP_TILE_LEF)
read_lef $::env(TOP_SRAM_LEF)
read_db $::env(RESULTS)/5_1_grt.odb
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

# Route the nets that have no wire
# The router keeps every routed net and wires the changed ones alone.
detailed_route -output_drc $::env(RESULTS)/5_2_route_drc.rpt \
    -bottom_routing_layer $::env(TOP_MIN_ROUTING_LAYER) -top_routing_layer $::env(TOP_MAX_ROUTING_LAYER)
flow_note "detailed route done"

save_stage 5_2_route
