# Tile abstract and timing views

source flow/common/read_design.tcl
set view_dir $::env(RESULTS)/views

# Write the abstract
if {$::env(VIEW) eq "lef"} {
    read_libraries
    read_db $::env(RESULTS)/3_place.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/$::env(TOP).lef
    flow_note "abstract in $view_dir/$::env(TOP).lef"
    exit
}

# Write one corner's timing view
# Each corner runs in a session of its own. With several corners loaded, the fast
# view would take the slow corner's clock-to-output and hide hold at the top.
set corner $::env(CORNER)
read_libraries $::env(CORNER_LIBS)
read_db $::env(RESULTS)/3_place.odb
read_constraints $::env(SDC)
source $::env(RC_TCL)
estimate_parasitics -placement
write_timing_model -library_name $::env(TOP)_$corner $view_dir/$::env(TOP)_$corner.lib
flow_note "timing view in $view_dir/$::env(TOP)_$corner.lib"
