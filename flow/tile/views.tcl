# Tile abstract and timing views

source flow/common/read_design.tcl
set view_dir $::env(RESULTS)/views

# Write the abstract
if {$::env(VIEW) eq "lef"} {
    read_libraries
    read_db $::env(RESULTS)/6_final.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/$::env(TOP).lef
    flow_note "abstract in $view_dir/$::env(TOP).lef"
    exit
}

# Write the constraints of one mode as timed, for the hand-off
if {$::env(VIEW) eq "sdc"} {
    read_libraries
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
# Each corner runs in a session of its own. With several corners loaded, the fast
# view would take the slow corner's clock-to-output and hide hold at the top.
set corner $::env(CORNER)
read_libraries $::env(CORNER_LIBS)
read_db $::env(RESULTS)/6_final.odb

# Time the view on the routed tile's extracted wires
# The wires are read ahead of the constraints, so that the port budgets count
# from the mean clock arrival of the routed tree.
read_spef $::env(RESULTS)/6_final.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Free scan_en, so that one view carries the arcs of both modes
# With scan_en held at 0 the gated scan outputs are constant and the view has no
# arc to them, which leaves the top's scan outputs without a start in shift.
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name $::env(TOP)_$corner $view_dir/$::env(TOP)_$corner.lib
flow_note "timing view in $view_dir/$::env(TOP)_$corner.lib"
