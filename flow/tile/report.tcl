# Tile placement reports

source flow/common/read_design.tcl
read_libraries
read_db $::env(RESULTS)/3_place.odb
read_constraints $::env(SDC)
source $::env(RC_TCL)
estimate_parasitics -placement
set block [ord::get_db_block]
set out $::env(RESULTS)/3_report.txt

# Count cells, flops and Vt
set cells 0
set cell_area 0.0
set flops 0
set slvt 0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match TAPCELL* $name]} {
        incr taps
        set tap_area [expr {[info exists tap_area] ? $tap_area + $area : $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDF* $name]} {
        incr flops
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set die [$block getDieArea]
set utilization [expr {100.0 * ($cell_area + $tap_area) / $core_area}]

# Write the summary
set report [open $out w]
puts $report [format "die_um %.3f x %.3f" [expr {[$die dx] / 1e3}] [expr {[$die dy] / 1e3}]]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.1f" $utilization]
puts $report "cells $cells"
puts $report "taps $taps"
puts $report "scan_flops $flops"
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $report [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report "wns_target_ps $::env(PLACE_WNS_TARGET)"
close $report
puts [exec cat $out]

# Write the worst paths
set paths $::env(RESULTS)/3_paths.txt
with_output_to_variable text {
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
}
set file [open $paths w]
puts $file $text
close $file
with_output_to_variable text {report_checks -path_delay max -format end -group_path_count 200}
set file [open $paths a]
puts $file $text
close $file
flow_note "paths in $paths"
