# Worst slack of one mode and corner

source $::env(STUDY_DIR)/common.tcl

# Hold the scan flops in shift rather than the scan_en port
# The timer passes no clock edge through a clock gate whose test enable is
# held at 1, which would leave every gated register untimed in shift. The
# port then no longer counts as constant, so its paths into the scan output
# gates are cut, because scan_en stays at 1 through the shift.
if {$::env(SCA_MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
    set_case_analysis 1 $scan_enables
    set_false_path -from [get_ports scan_en]
    flow_note "case analysis on [llength $scan_enables] scan flop enables"
}

# Refuse registers without a rising clock edge
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        incr unclocked
    }
}
if {$unclocked} {
    error "grade: $unclocked registers have no rising clock edge"
}

set checks [open $::env(CHECK_OUT) w]
puts $checks "period_ps [get_property [get_clocks core_clk] period]"
set setup [failing_records max]
write_check $checks setup max $setup
write_ends [file rootname $::env(CHECK_OUT)]_setup_ends.tsv $setup
set hold [failing_records min]
write_check $checks hold min $hold
write_ends [file rootname $::env(CHECK_OUT)]_hold_ends.tsv $hold
close $checks
flow_note "figures in $::env(CHECK_OUT)"
