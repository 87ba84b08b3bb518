# Tile placement with scan

source flow/common/read_design.tcl
source flow/common/scan_stitch.tcl
read_libraries
read_db $::env(RESULTS)/2_3_scan.odb
read_constraints $::env(SDC)
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place roughly for the chain order
global_placement -skip_io -density $::env(PLACE_DENSITY)
flow_note "first global placement done"

# Stitch the chains by location
set chains $::env(RESULTS)/scan_chains.txt
set report [open $chains w]
puts $report "# Flops in shift order from scan_in to scan_out, as netlist names. SDFH has QN only, so every flop inverts the shifted bit."
close $report
stitch_scan_chains $::env(SCAN_CLOCK) 0 $::env(SCAN_CHAINS) $::env(SCAN_MAX_LENGTH) $::env(SCAN_SYNC_PATTERN) $chains
flow_note "[sweep_dead_drivers] cells left driving nothing removed"
global_connect
check_supplies

# Place for timing
global_placement -timing_driven -density $::env(PLACE_DENSITY) -skip_initial_place
flow_note "timing-driven global placement done"

# Repair slew, load and fanout
# This also builds the buffer tree of scan_en, which reaches every scan flop.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
flow_note "repair_design done"

# Legalize
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
flow_note "placement legal"

# Connect the supplies of the new buffers
global_connect
check_supplies

# Check the constraints reach every endpoint
estimate_parasitics -placement
with_output_to_variable setup_text {check_setup -verbose}
puts $setup_text
if {[regexp -line {^\s*\S} $setup_text]} {
    error "place: check_setup found problems"
}

# Save the database, DEF and netlist
save_stage 3_place
write_def $::env(RESULTS)/3_place.def
write_verilog $::env(RESULTS)/3_place.v

# Record the settings for the target check
set settings [open $::env(RESULTS)/3_place.settings w]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORE_UTIL ASPECT_RATIO SCAN_CHAINS SCAN_MAX_LENGTH POWER_PIN_LAYER PIN_LAYER CLONE_FANOUT CLONE_PATTERNS} {
    puts $settings "$name $::env($name)"
}
close $settings
