# Tile floorplan

source flow/common/read_design.tcl
read_libraries
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(TOP)
read_constraints $::env(SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# Measure the synthesized cells
set cell_area 0.0
set flop_growth 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set flop_growth [expr {$flop_growth + [$twin getWidth] * [$twin getHeight] / 1e6 - $area}]
        incr flops
    }
}

# Size the core
# The core holds the synthesized cells, the growth of every DFFHQN into its SDFH
# twin (0.073 um2 each) and 5% for the clones, clock tree, hold buffers and
# repair that come after placement, all at 62% utilization. With 10% the routed
# tile ended at 59.8%. The die is 2:1 with a margin of
# two rows, so width w solves (w - 2m)(2w - 2m) = core.
set unit [expr {double([$block getDbUnitsPerMicron])}]
set scan_area [expr {$cell_area + $flop_growth}]
set core_target [expr {$scan_area * $::env(GROWTH_AFTER_SCAN) / ($::env(CORE_UTIL) / 100.0)}]
set margin $::env(CORE_MARGIN)
set width [expr {(6 * $margin + sqrt(36 * $margin * $margin - 8 * (4 * $margin * $margin - $core_target))) / 4}]

# Snap the outline to whole rows
set row 0.27
set width [expr {ceil($width / $row) * $row}]
set height [expr {$::env(ASPECT_RATIO) * $width}]
set core [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
flow_note [format "cells %.1f um2, %d flops add %.1f um2 as scan flops, core target %.1f um2" \
    $cell_area $flops $flop_growth $core_target]
flow_note [format "die %.3f x %.3f um" $width $height]

initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $width $height] -core_area $core
source $::env(TRACKS_TCL)

# Place the taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# Order the pins along the data flow
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set pes [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {r_step\[*}]]
set order {}
for {set pe 0} {$pe < $pes} {incr pe} {
    foreach bit [list [expr {2 * $pe}] [expr {2 * $pe + 1}]] {
        lappend order "w_valid\[$bit\]"
    }
    for {set bit [expr {60 * $pe}]} {$bit < 60 * ($pe + 1)} {incr bit} {
        lappend order "w_data\[$bit\]"
    }
    foreach bit [list [expr {2 * $pe}] [expr {2 * $pe + 1}]] {
        lappend order "w_credit\[$bit\]"
    }
}
lappend order {*}[bus_bits a_valid 2] {*}[bus_bits a_data 60] {*}[bus_bits a_credit 2]
lappend order core_clk core_rst_n cfg_start cfg_accumulate cfg_relu {*}[bus_bits cfg_scale [expr {32 * $pes}]]
lappend order r_valid {*}[bus_bits r_data [expr {8 * $pes}]] r_overflow r_done {*}[bus_bits r_step $pes] {*}[bus_bits r_match $pes]
lappend order scan_en
for {set chain 0} {$chain < 16} {incr chain} {
    lappend order "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Check the order against the ports
set ports [lsort [lmap term [$block getBTerms] {$term getName}]]
if {[lsort $order] ne $ports} {
    error "floorplan: the pin order does not list exactly the ports of $::env(TOP)"
}

# Spread the pins over the east edge on the pin layer's tracks
# The pins take every second track or more, from the south end upward, so that
# each one can be reached from the outside without blocking its neighbour.
set pin_layer $::env(PIN_LAYER)
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
lassign [$grid getGridPatternY 0] track_offset track_count track_pitch
set track_offset [expr {$track_offset / $unit}]
set track_pitch [expr {$track_pitch / $unit}]
set count [llength $order]
set usable [expr {$height - 2 * $margin}]
set step [expr {max(2, int($usable / $count / $track_pitch)) * $track_pitch}]
set first [expr {$margin + ($usable - ($count - 1) * $step) / 2}]
set first [expr {$track_offset + round(($first - $track_offset) / $track_pitch) * $track_pitch}]
set index 0
foreach name $order {
    set y [expr {$first + $index * $step}]
    place_pin -pin_name $name -layer $pin_layer -location [list [expr {$width - 0.1}] $y] \
        -pin_size {0.2 0.024} -force_to_die_boundary
    incr index
}
flow_note [format "%d pins on %s, %.3f um apart" $count $pin_layer $step]

save_stage 2_1_floorplan
