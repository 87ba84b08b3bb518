# Tile timing at both corners in one session

source flow/common/read_design.tcl
source flow/common/corners.tcl
read_corner_libraries
read_db $::env(RESULTS)/6_final.odb

# Time the wires as the finishing stage does
read_spef $::env(RESULTS)/6_final.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
report_corners $::env(TIMING_OUT).txt
flow_note "timing at both corners in $::env(TIMING_OUT).txt"
