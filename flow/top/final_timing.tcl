# Timing of the extracted top at both corners
# The wires are read for each corner ahead of the constraints, so that the port
# budgets count from the mean clock arrival of the routed trees. The figures are
# added to the summary that the finishing stage wrote.

source flow/common/read_design.tcl
source flow/common/corners.tcl
read_corner_libraries
read_liberty -corner ss $::env(TOP_TILE_LIB)
read_liberty -corner ff $::env(TOP_TILE_FAST_LIB)
read_liberty -corner ss $::env(TOP_SRAM_LIB)
read_liberty -corner ff $::env(TOP_SRAM_LIB)
read_lef $::env(TOP_TILE_LEF)
read_lef $::env(TOP_SRAM_LEF)
read_db $::env(RESULTS)/6_final.odb
foreach corner {ss ff} {
    read_spef -corner $corner $::env(RESULTS)/6_final.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set summary $::env(RESULTS)/6_final_report.txt
report_corners $summary a
puts [exec cat $summary]
flow_note "timing on the extracted wires added to $summary"
