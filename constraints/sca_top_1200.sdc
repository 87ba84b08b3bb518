# Iguana-SCA top constraints, 1,200 MHz grade

# Mode
# SCA_MODE (or the sign-off's SIGNOFF_MODE) selects func or shift. SCA_VIEWS drops the clock ports'
# driving cells, because the timing views must not count them into every arc.
set mode func
foreach name {SCA_MODE SIGNOFF_MODE} {
    if {[info exists ::$name]} {
        set mode [set ::$name]
        break
    }
    if {[info exists ::env($name)]} {
        set mode $::env($name)
        break
    }
}
if {$mode eq "func"} {
    set core_period 833.3
    set fab_period 2500
} elseif {$mode eq "shift"} {
    set core_period 10000
    set fab_period 10000
} else {
    error "sca_top_1200.sdc: unknown mode $mode"
}
set views [expr {[info exists ::env(SCA_VIEWS)] && $::env(SCA_VIEWS)}]

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derate
# fakeram_256x128 has a typical view only, so its own delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Scan enable
# Hold scan_en at 0 in func, so that only the data inputs of the scan flops are timed.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# Hold scan_en at 1 in shift, so that only the scan inputs are timed.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {!$views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk fab_clk}]
}
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# Fiber load stream
set_input_delay {*}$core_outside -max 420 [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tlast s_axis_tdest*}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tlast s_axis_tdest*}]
set_output_delay {*}$core_outside -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Result stream
set_input_delay {*}$core_outside -max 420 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 380 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast}]

# AHB-Lite and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp irq}]
set_input_delay {*}$fab_outside -max 1250 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1250 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# Scan ports
# Chains 152 and 153 shift on fab_clk and the rest on core_clk. In shift the
# tester gets half of each period outside. In func the scan ports carry nothing
# of use, so they get a token 10 ps outside, which leaves the whole cycle to the
# wires between the south edge and the northern tiles. scan_en is held by case
# analysis in both modes.
set core_scan_budget [expr {$mode eq "shift" ? 0.5 * $core_period : 10}]
set fab_scan_budget [expr {$mode eq "shift" ? 0.5 * $fab_period : 10}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 152} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set fab_scan_in [get_ports {scan_in[152] scan_in[153]}]
set fab_scan_out [get_ports {scan_out[152] scan_out[153]}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fab_outside -max $fab_scan_budget $fab_scan_in
set_input_delay {*}$fab_outside -min 0 $fab_scan_in
set_output_delay {*}$fab_outside -max $fab_scan_budget $fab_scan_out
set_output_delay {*}$fab_outside -min 0 $fab_scan_out

# Reset pins
# core_rst_n and fab_rst_n are asynchronous at the pins and enter only two-flop
# synchronizers, one in each clock domain. Each pin gets an arrival on its own clock.
set reset_ports [get_ports {core_rst_n fab_rst_n}]
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fab_outside 0 [get_ports fab_rst_n]
# Bound both pins to one core_clk period in place of the clock relation, so that
# the four first stages see a release within a cycle of each other.
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
# Drop hold on the reset pins, which a synchronizer does not need.
set_false_path -hold -from $reset_ports

# Crossings from fab_clk to core_clk
# The start request and the done acknowledge enter two-flop synchronizers. The
# settings are held while BUSY and are captured in the level 0 registers no sooner
# than two core_clk edges after the request reaches the first stage, even when a
# CTRL write changes them at the same fab_clk edge as the request. One core_clk
# period therefore bounds the handshakes and the settings safely.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Drop hold on these crossings, which neither a synchronizer nor held data needs.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Crossings from core_clk to fab_clk
# The start acknowledge, the done request and LOAD_ERROR enter two-flop
# synchronizers. The results are held from the done request on and are captured
# no sooner than two fab_clk edges after it reaches the first stage. One fab_clk
# period bounds them with a period to spare.
set_max_delay -ignore_clock_latency $fab_period -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Drop hold on these crossings, which neither a synchronizer nor held data needs.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
