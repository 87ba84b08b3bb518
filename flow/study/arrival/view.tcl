# Top timing view on a chosen extraction

# Read one corner's cells, with the tile's view
foreach lib [concat $::env(CORNER_LIBS) $::env(SRAM_LIB) $::env(TILE_LIB)] {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design sca_top
read_spef $::env(TOP_SPEF)

# Constrain as the flow's views do
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Write the view and the budgets' reference pins
write_timing_model -library_name sca_top_$::env(CORNER) $::env(VIEW_OUT)
write_sdc -digits 4 [file rootname $::env(VIEW_OUT)].sdc
puts "view: written to $::env(VIEW_OUT)"
