# Top abstract and timing views

source flow/common/read_design.tcl
set view_dir $::env(RESULTS)/views

# Write the abstract
if {$::env(VIEW) eq "lef"} {
    read_libraries
    read_lef $::env(TOP_TILE_LEF)
    read_lef $::env(TOP_SRAM_LEF)
    read_db $::env(RESULTS)/6_final.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/$::env(TOP).lef
    flow_note "abstract in $view_dir/$::env(TOP).lef"
    exit
}

# Write the constraints of one mode as timed, for the hand-off
if {$::env(VIEW) eq "sdc"} {
    read_libraries [concat $::env(LIB_SS) $::env(TOP_TILE_LIB) $::env(TOP_SRAM_LIB)]
    read_lef $::env(TOP_TILE_LEF)
    read_lef $::env(TOP_SRAM_LEF)
    read_db $::env(RESULTS)/6_final.odb
    read_spef $::env(RESULTS)/6_final.spef
    set ::clock_tree_built 1
    read_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
    write_sdc $view_dir/$::env(TOP)_$::env(SCA_MODE).sdc
    flow_note "constraints in $view_dir/$::env(TOP)_$::env(SCA_MODE).sdc"
    exit
}

# Write one corner's timing view
# Each corner runs in a session of its own, with the tile's view of the same
# corner, so that no view takes another corner's delays.
set corner $::env(CORNER)
read_libraries [concat $::env(CORNER_LIBS) $::env(TOP_TILE_VIEWS)/sca_tile_$corner.lib $::env(TOP_SRAM_LIB)]
read_lef $::env(TOP_TILE_LEF)
read_lef $::env(TOP_SRAM_LEF)
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(RESULTS)/6_final.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Free scan_en, so that one view carries the arcs of both modes
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name $::env(TOP)_$corner $view_dir/$::env(TOP)_$corner.lib
flow_note "timing view in $view_dir/$::env(TOP)_$corner.lib"
