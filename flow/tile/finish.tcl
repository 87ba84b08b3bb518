# Tile finishing

source flow/common/read_design.tcl
source flow/common/corners.tcl
read_corner_libraries
read_db $::env(RESULTS)/5_2_route.odb
set block [ord::get_db_block]

# Fill the rows
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

# Check that no signal wire lies above the top routing layer
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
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
    error "finish: $above signal nets use layers above $::env(MAX_ROUTING_LAYER)"
}
flow_note "no signal wire above $::env(MAX_ROUTING_LAYER)"

# Save the database and DEF
# Both are written before extraction, which drops the router's patches.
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
set cell_area 0.0
set fixed_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        if {[$master getType] ne "CORE_SPACER"} {
            set fixed_area [expr {$fixed_area + $area}]
        }
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set wire_length 0.0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
        set wire_length [expr {$wire_length + [$wire getLength] / 1e3}]
    }
}

# Write the layout summary
set summary $::env(RESULTS)/6_final_report.txt
set report [open $summary w]
puts $report "cells $cells"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
puts $report [format "wire_length_um %.0f" $wire_length]
puts $report "drc_markers $markers"
close $report

# Time the extracted tile at both corners
# The wires are read ahead of the constraints, so that the port budgets count
# from the mean clock arrival of the routed tree.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS)/6_final.spef
read_spef $::env(RESULTS)/6_final.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
report_corners $summary a
puts [exec cat $summary]

# Stop on rule violations
if {$markers} {
    error "finish: $markers rule violations in $drc_file"
}
