# Tile clock tree

source flow/common/read_design.tcl
source flow/common/corners.tcl
source flow/common/scan_gate.tcl
source flow/common/clone_registers.tcl
read_corner_libraries
read_db $::env(RESULTS)/3_place.odb

# Clone the arithmetic registers with too many sinks
# The clones are made on the placed netlist, which the equivalence check of the
# placement proves without them, and join the chains behind their registers.
clone_wide_registers $::env(CLONE_PATTERNS) $::env(CLONE_FANOUT) $::env(CLONE_INVERTER) \
    $::env(RESULTS)/clones.txt $::env(RESULTS)/scan_chains.txt $::env(RESULTS)/scan_chains_final.txt

# Gate the scan outputs with scan_en
# The chains end on ordinary registers, so in func mode scan_out would follow
# them. Behind an AND the ports stay low outside test, as the interface and the
# testbench expect, and carry no functional path.
set gated [gate_scan_outputs $::env(SCAN_GATE_CELL)]
flow_note "$gated scan outputs gated by scan_en"
detailed_placement
global_connect
check_supplies

# Read the constraints, wire values and layers
read_constraints $::env(SDC)
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep the clock gates as the RTL instantiates them
# Repair would otherwise size them and change their Vt, and the own netlist
# simulations model ICGx2_ASAP7_75t_R alone.
set_dont_touch [get_cells -filter "ref_name =~ ICG*" *]

# Price clock wires as M5
# The platform's clock value (51 ohm/um) is more than twice that of M5, where
# the trunks go, and would make the tree build for far too much delay.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Build the tree through the PE clock gates
# The skew must stay bounded (CTS_MAX_SKEW, passed by the tool layer), because
# the port budgets count from the mean arrival, and registers on port paths that
# drift from it eat into the top's share of the period.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    {*}$::env(PNR_CTS_ARGS)
flow_note "clock tree built"

# Read the constraints again behind the tree
# The port budgets then count from the mean arrival at the registers, so the
# tree's wires are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Repair slew and load, then setup and hold
repair_design
# With TILE_CLONE_FANOUT_KEPT at 1 setup repair leaves out the moves that add
# sinks to a cloned register's net, which the tool layer names.
set clone_moves [expr {$::env(TILE_CLONE_FANOUT_KEPT) ? $::env(PNR_CLONE_KEEP_ARGS) : {}}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$clone_moves
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
flow_note "timing repaired"

# Legalize the new cells
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report the tree and the slack at both corners
estimate_parasitics -placement
report_corners $::env(RESULTS)/4_cts_report.txt
puts [exec cat $::env(RESULTS)/4_cts_report.txt]

save_stage 4_cts
