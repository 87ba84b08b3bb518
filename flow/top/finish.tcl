# Top finishing

source flow/common/read_design.tcl
source flow/common/corners.tcl
read_corner_libraries
read_liberty -corner ss $::env(TOP_TILE_LIB)
read_liberty -corner ff $::env(TOP_TILE_FAST_LIB)
read_liberty -corner ss $::env(TOP_SRAM_LIB)
read_liberty -corner ff $::env(TOP_SRAM_LIB)
read_lef $::env(TOP_TILE_LEF)
read_lef $::env(TOP_SRAM_LEF)
read_db $::env(RESULTS)/5_3_hold.odb
set block [ord::get_db_block]

# Fill the rows
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

# Check that no signal wire lies above the top routing layer
set top_level [[[ord::get_db_tech] findLayer $::env(TOP_MAX_ROUTING_LAYER)] getRoutingLevel]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set above 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $top_level} {
            incr above
            puts "flow: [$net getName] has wire on [$layer getName]"
            break
        }
    }
}
if {$above} {
    error "finish: $above signal nets use layers above $::env(TOP_MAX_ROUTING_LAYER)"
}
flow_note "no signal wire above $::env(TOP_MAX_ROUTING_LAYER)"

# Save the database, DEF and netlist
# They are written before extraction, which drops the router's patches.
save_stage 6_final
write_def $::env(RESULTS)/6_final.def

# Write the netlist without the fill cells
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
            lappend fill_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $fill_masters $::env(RESULTS)/6_final.v

# Check the rules on the final layout
set drc_file $::env(RESULTS)/6_final_drc.rpt
drt::check_drc -output_file $drc_file
set markers [regexp -all -line {^violation type} [exec cat $drc_file]]

# Measure cells, utilization and wire
# Row utilization counts the top's own cells and taps over the rows. Core
# utilization adds the macros and is taken over the whole core, as sign-off does.
set unit [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
    set type [$master getType]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {$type in {CORE_WELLTAP ENDCAP}} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {$type ne "CORE_SPACER"} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / $unit / $unit}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $unit / $unit}]
set wire_length 0.0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
        set wire_length [expr {$wire_length + [$wire getLength] / $unit}]
    }
}
set summary $::env(RESULTS)/6_final_report.txt
set report [open $summary w]
puts $report "cells $cells"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "row_utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area) / $row_area}]]
puts $report [format "core_utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report [format "wire_length_um %.0f" $wire_length]
puts $report "drc_markers $markers"
close $report

puts [exec cat $summary]

if {$markers} {
    error "finish: $markers rule violations in $drc_file"
}
