# Top placement reports

source flow/common/read_design.tcl
read_libraries [concat $::env(LIB_SS) $::env(TOP_TILE_LIB) $::env(TOP_SRAM_LIB)]
read_lef $::env(TOP_TILE_LEF)
read_lef $::env(TOP_SRAM_LEF)
read_db $::env(RESULTS)/3_place.odb
read_constraints $::env(SDC)
source $::env(RC_TCL)
estimate_parasitics -placement
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set out $::env(RESULTS)/3_report.txt

# Count the top's own cells, flops and Vt
set cells 0
set cell_area 0.0
set slvt 0
set taps 0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
set flops {}
foreach clock {core_clk fab_clk} {
    set count 0
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        if {[get_property $cell ref_name] ni {sca_tile fakeram_256x128}} {
            incr count
        }
    }
    lappend flops $clock $count
}

# Measure the free area
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $unit / $unit}]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / $unit / $unit}]
}
set utilization [expr {100.0 * ($cell_area + $tap_area) / $row_area}]

# Write the summary
set die [$block getDieArea]
set report [open $out w]
puts $report [format "die_um %.3f x %.3f" [expr {[$die dx] / $unit}] [expr {[$die dy] / $unit}]]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "row_area_um2 %.1f" $row_area]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "row_utilization_pct %.1f" $utilization]
puts $report "cells $cells"
puts $report "taps $taps"
foreach {clock count} $flops {
    puts $report "flops_$clock $count"
}
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $report [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report "wns_target_ps $::env(TOP_WNS_TARGET)"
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
with_output_to_variable text {report_checks -path_delay max -format end -group_path_count 300}
set file [open $paths a]
puts $file $text
close $file
flow_note "paths in $paths"
