# Iguana-SCA tile constraints, 1,200 MHz grade

# Mode
# SCA_MODE (or the sign-off's SIGNOFF_MODE) selects func or shift. SCA_VIEWS drops the clock port's
# driving cell, because the timing views must not count it into every arc.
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
set views [expr {[info exists ::env(SCA_VIEWS)] && $::env(SCA_VIEWS)}]

if {$mode eq "func"} {
    set period 833.3
} elseif {$mode eq "shift"} {
    set period 10000
} else {
    error "sca_tile_1200.sdc: unknown mode $mode"
}

# Core clock
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
# Hold scan_en at 0 in func and at 1 in shift, so that each mode times only the
# data or the scan input of the scan flops and the clock gates stay in their own mode.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_case_analysis 1 [get_ports scan_en]
}

# Port drivers and loads
# The top drives every tile pin from a slice flop or buffer of at most x4 drive,
# and each output sees about 25 um of M4/M5 wire and one cell pin.
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
if {!$views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
}
set_load 5 [all_outputs]

# Port budgets
# Every input goes straight into a pin register and every output comes from a
# flop. The top gets 55% of the period outside, as at 1,066 MHz, for its slice
# flop, the spine wire with its repeaters and the difference between the two
# levels' clock latencies. The tile keeps 45% (347 ps after uncertainty). The
# minimum of 0 leaves all hold margin to the tile.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {0.55 * $period}]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
