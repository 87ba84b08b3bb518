# Top scan flops

source flow/common/read_design.tcl
source flow/common/scan_swap.tcl
read_libraries [concat $::env(LIB_SS) $::env(TOP_TILE_LIB) $::env(TOP_SRAM_LIB)]
read_lef $::env(TOP_TILE_LEF)
read_lef $::env(TOP_SRAM_LEF)
read_db $::env(RESULTS)/2_2_pdn.odb

# Swap the flops
set swapped [swap_scan_flops]
flow_note "$swapped flops swapped for scan flops"

# Connect the new cells' supplies
global_connect
check_supplies

save_stage 2_3_scan
