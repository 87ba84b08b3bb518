# Grade pass, placement estimates

set level $::env(GRADE_LEVEL)
set corner $::env(CORNER)
set out $::env(GRADE_OUT)
set run [file tail $out]
set ::env(SCA_MODE) func
source flow/common/read_design.tcl
source $::env(GRADE_DIR)/paths.tcl
set ideal_clocks 1
open_facts

# Read the kit, the views of the blocks and the placed layout
# OpenROAD can't read the router's database, so it takes the DEF of the same
# stage. The router reads its own database.
set libraries $::env(LIB_$corner)
if {$level eq "top"} {
    lappend libraries $::env(TILE_VIEWS)/sca_tile_$corner.lib $::env(TOP_SRAM_LIB)
}
read_libraries $libraries
if {$level eq "top"} {
    read_lef $::env(TILE_VIEWS)/sca_tile.lef
    read_lef $::env(TOP_SRAM_LEF)
}
set layout $::env(PLACE_LAYOUT)
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_def $layout
}
fact level $level
fact corner $corner
fact layout $layout
fact sdc $::env(SDC)
note "read $layout at $corner"

# Estimate the wires as the placement report does
# The clocks stay ideal, because the tree is not built yet.
read_constraints $::env(SDC)
source $::env(RC_TCL)
estimate_parasitics -placement
check_clocked
note "constraints $::env(SDC), core_clk [get_property [get_clocks core_clk] period] ps"

# Count cells, Vt and area
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set slvt 0
set cell_area 0.0
set taps 0
set tap_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $unit / $unit}]
set die [$block getDieArea]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / $unit / $unit}]
}
fact die_um [format %.3f [expr {[$die dx] / $unit}]] [format %.3f [expr {[$die dy] / $unit}]]
fact die_area_um2 [format %.1f [expr {[$die dx] * [$die dy] / $unit / $unit}]]
fact core_area_um2 [format %.1f $core_area]
fact row_area_um2 [format %.1f $row_area]
fact macros $macros [format %.1f $macro_area]
fact cells $cells
fact slvt $slvt
fact cell_area_um2 [format %.1f $cell_area]
fact taps $taps [format %.1f $tap_area]
note "$cells cells, $slvt SLVT, $taps taps, $macros macros"

# List the ends by slack
check_totals setup $::env(GRADE_NEAR)
check_totals hold [expr {$corner eq "FF" ? $::env(GRADE_HOLD_NEAR) : 0}]

# Keep the worst path into a tile pin
# Its capture clock shows how the tool takes the tile view's inner tree with
# ideal clocks.
if {$level eq "top"} {
    set tile_inputs [get_pins -of_objects [get_cells -filter "ref_name == sca_tile" *] -filter "direction == input"]
    report_checks -path_delay max -through $tile_inputs -group_path_count 1 -format full_clock_expanded -digits 1 \
        > $out.tile_path.txt
    note "worst path into a tile pin in $out.tile_path.txt"
}
close_facts
