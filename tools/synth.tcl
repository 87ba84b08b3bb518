# Tile and top synthesis

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set reports [setting SYNTH_REPORTS]
file mkdir $reports

# Libraries and views
set_thread_count [setting SYNTH_THREADS 4]
foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
read_lef [setting SYNTH_LEFS]
set_dont_use [setting SYNTH_DONT_USE]

# Price of SLVT
# A higher leakage price makes the mapper reach for SLVT only where a path needs it.
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04]]

# Register and clock gate rules
# Registers keep their names and polarity so that the scan swap and the
# equivalence check find them. Instantiated clock gates stay as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Clock gates inferred from register enables
# Registers named in SYNTH_CLOCK_GATE_EXCEPT keep their hold muxes. The gate's
# test enable is tied low here and joined to scan_en when scan is inserted.
set clock_gate [setting SYNTH_CLOCK_GATE none]
if {$clock_gate ne "none"} {
    set_clock_gating -cells $clock_gate -min_bits [setting SYNTH_CLOCK_GATE_MIN_BITS] \
        -max_bits [setting SYNTH_CLOCK_GATE_MAX_BITS] -except [setting SYNTH_CLOCK_GATE_EXCEPT]
}

# Sources
set sources {}
set list [open [setting SYNTH_FILELIST]]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
        lappend sources $line
    }
}
close $list
read_rtl -top $top {*}$sources

# Constraints
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# Build
synthesize -effort [setting SYNTH_EFFORT medium] -stages $reports/stages

# Reports
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 10 > $reports/synth_paths.txt
report_estimate > $reports/synth_estimate.txt

# Cell mix
set cells [get_cells *]
set total [llength $cells]
set flops 0
set slvt 0
set clock_gates 0
foreach cell $cells {
    set master [get_property $cell ref_name]
    if {[string match "DFF*" $master] || [string match "SDF*" $master]} {
        incr flops
    }
    if {[string match "ICG*" $master]} {
        incr clock_gates
    }
    if {[string match "*_ASAP7_75t_SL" $master]} {
        incr slvt
    }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set summary [open $reports/synth_summary.txt w]
puts $summary "cells $total"
puts $summary "flops $flops"
puts $summary "clock_gates $clock_gates"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_pct %.1f" $share]
close $summary
puts [format "synth: %d cells, %d flops, %d clock gates, SLVT %.1f%%" $total $flops $clock_gates $share]

# Hold the SLVT share
# Raise SYNTH_LEAK_PRICE rather than edit the netlist if this fails.
set limit [setting SYNTH_SLVT_MAX_PCT 28]
if {$share > $limit} {
    error [format "synth: SLVT share %.1f%% is over %s%%" $share $limit]
}

write_netlist $out
