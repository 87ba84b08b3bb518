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

# Join every clock gate's test enable to scan_en
# Synthesis ties the test enable low. In shift every gate must pass the clock,
# or its registers would stop their chains. The tie is swept once the chains
# are stitched.
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set term [$inst findITerm SE]
        $term disconnect
        $term connect $enable
        incr gates
    }
}
flow_note "$gates clock gates take scan_en as test enable"

# Connect the new cells' supplies
global_connect
check_supplies

save_stage 2_3_scan
