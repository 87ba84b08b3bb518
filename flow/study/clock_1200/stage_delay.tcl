# Delay of one copy of each cell driving the next, at one corner
# STAGE_NETLIST and STAGE_CELLS come from stage_cells.py, CORNER is SS or FF.

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_$::env(CORNER)_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_$::env(CORNER)_nldm_211120.lib.gz
}
read_verilog $::env(STAGE_NETLIST)
link_design stages
create_clock -period 1000 -name clock
set_input_delay 0 -clock clock [get_ports a]
set_input_transition 40 [get_ports a]
# The arrivals are read once the graph is timed
report_checks -through [get_pins s0b/A] -digits 1 > /dev/null
set index 0
set file [open $::env(STAGE_CELLS)]
set cells [read $file]
close $file
foreach cell $cells {
    set first [get_property [get_pins s${index}a/A] arrival_max_rise]
    set second [get_property [get_pins s${index}b/A] arrival_max_rise]
    puts [format "stage %s %s %.1f" $::env(CORNER) $cell [expr {$second - $first}]]
    incr index
}
