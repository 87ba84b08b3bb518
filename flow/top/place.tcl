# Top placement with scan

source flow/common/read_design.tcl
source flow/common/scan_stitch.tcl
read_libraries [concat $::env(LIB_SS) $::env(TOP_TILE_LIB) $::env(TOP_SRAM_LIB)]
read_lef $::env(TOP_TILE_LEF)
read_lef $::env(TOP_SRAM_LEF)
read_db $::env(RESULTS)/2_3_scan.odb
read_constraints $::env(SDC)
source $::env(RC_TCL)
set_dont_use $::env(TOP_DONT_USE)
set block [ord::get_db_block]
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

# Find the level bands
# Each band spans the spine and its gaps at one level of tiles. The placer needs
# some rows outside every band, so the strips across the channels stay free.
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $unit}]
set height [expr {[$die dy] / $unit}]
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sca_tile"} {
        set box [$inst getBBox]
        if {[$box xMin] == 0} {
            lappend tile_boxes [list [$box yMin] $box]
        }
    }
}
set tile_boxes [lmap item [lsort -integer -index 0 $tile_boxes] {lindex $item 1}]
set tile_width [expr {[[lindex $tile_boxes 0] dx] / $unit}]

# Seed each level
# Wire length alone lets the placer slide a feeder or a run of spine registers a
# level or two away from its SRAM and tiles, a hop of 200 to 400 um in one cycle.
# Registers under g_level[p] or in a spine array level_*[p], and the macros, seed
# their level p. The top's other registers seed level 0.
set seeds {}
set level_of {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set level ""
    if {$master eq "sca_tile"} {
        set level [expr {[lindex [regexp -all -inline {\d+} $name] end] / 2}]
    } elseif {[regexp {^g_level\\?\[(\d)\\?\]\.} $name -> spine_level]} {
        set level $spine_level
    } elseif {[regexp {^level_\w+\\?\[(\d)\\?\]} $name -> spine_level]} {
        set level $spine_level
    } elseif {[string match "u_*" $name] && [regexp {^(DFF|SDF)} $master]} {
        set level 0
    }
    if {$level ne ""} {
        dict set level_of $inst $level
        lappend seeds $inst
    }
}

# Give every other cell the level of its nearest seed
# Hops follow nets of up to 256 pins, which leaves out clocks, resets and enables.
while {[llength $seeds]} {
    set next {}
    foreach inst $seeds {
        set level [dict get $level_of $inst]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 256} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {![dict exists $level_of $neighbour]} {
                    dict set level_of $neighbour $level
                    lappend next $neighbour
                }
            }
        }
    }
    set seeds $next
}

# Let each other cell follow the majority of its neighbours
# A gate between two levels can be reached first from the wrong one, and a single
# such gate in a feeder's loop costs a trip across the die.
set fixed_levels [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(g_level|level_|u_)} [$inst getName]] || [[$inst getMaster] isBlock]} {
        dict set fixed_levels $inst 1
    }
}
for {set round 0} {$round < 3} {incr round} {
    set changed 0
    dict for {inst level} $level_of {
        if {[dict exists $fixed_levels $inst]} {
            continue
        }
        set votes {0 0 0 0}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 256} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [dict exists $level_of $neighbour]} {
                    set vote [dict get $level_of $neighbour]
                    lset votes $vote [expr {[lindex $votes $vote] + 1}]
                }
            }
        }
        set best [lsearch -exact $votes [tcl::mathfunc::max {*}$votes]]
        if {$best != $level && [lindex $votes $best] > [lindex $votes $level]} {
            dict set level_of $inst $best
            incr changed
        }
    }
    flow_note "level vote round $round moved $changed cells"
}

# Fence the groups in their bands
# Level 0 also holds the south band, where the ports' logic sits.
set groups {}
set counts {0 0 0 0}
for {set level 0} {$level < 4} {incr level} {
    set box [lindex $tile_boxes $level]
    set y0 [expr {$level == 0 ? 0 : [$box yMin] / $unit}]
    set y1 [expr {$level == 3 ? $height : [$box yMax] / $unit}]
    set region [odb::dbRegion_create $block "level_$level"]
    odb::dbBox_create $region [expr {round($tile_width * $unit)}] [expr {round($y0 * $unit)}] \
        [expr {round(($width - $tile_width) * $unit)}] [expr {round($y1 * $unit)}]
    if {$level == 0} {
        odb::dbBox_create $region 0 0 [expr {round($width * $unit)}] [$box yMin]
    }
    dict set groups $level [odb::dbGroup_create $region "level_$level"]
}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    set level [expr {[dict exists $level_of $inst] ? [dict get $level_of $inst] : 0}]
    [dict get $groups $level] addInst $inst
    lset counts $level [expr {[lindex $counts $level] + 1}]
}
flow_note "cells by level band: $counts"

# Place for timing
global_placement -timing_driven -keep_resize_below_overflow $::env(TOP_PLACE_KEEP_RESIZE) -density $::env(TOP_PLACE_DENSITY)
flow_note "timing-driven global placement done"

# Drop the level bands
# They steer global placement alone. Buffers that repair adds join no group, and
# would find no room if the bands still fenced every row.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Add the spare flops before the stitch, which puts them on chains
source flow/top/spares.tcl
flow_note "[add_spare_flops] spare flops added"

# Stitch the chains by location
# The cells are not placed again after stitching, because a second global
# placement with the scan nets pulled spine registers of the far levels back to
# the south end. The top's own chains follow the tiles' 128: core_clk flops on
# 128 to 151 and fab_clk flops on 152 and 153.
set chains $::env(RESULTS)/scan_chains.txt
set report [open $chains w]
puts $report "# SDFH has QN only: every flop inverts the shifted bit."
close $report
set first $::env(TOP_FIRST_CHAIN)
set pattern $::env(TOP_SYNC_PATTERN)

# Let chains grow past the limit when the flops do not fit
# The chains are then still stitched and placed, and the target check fails on
# their length, so that the rest of the stage can be judged.
proc chain_length {clock count} {
    set flops 0
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        if {[get_property $cell ref_name] ni {sca_tile fakeram_256x128}} {
            incr flops
        }
    }
    set needed [expr {($flops + $count - 1) / $count}]
    if {$needed > $::env(TOP_SCAN_MAX_LENGTH)} {
        flow_note "$flops flops on $clock need chains of $needed, over the limit of $::env(TOP_SCAN_MAX_LENGTH)"
        return $needed
    }
    return $::env(TOP_SCAN_MAX_LENGTH)
}
set core_chains $::env(TOP_CORE_CHAINS)
set fab_chains $::env(TOP_FAB_CHAINS)
stitch_scan_chains core_clk $first $core_chains [chain_length core_clk $core_chains] $pattern $chains 1
stitch_scan_chains fab_clk [expr {$first + $core_chains}] $fab_chains [chain_length fab_clk $fab_chains] $pattern $chains 1
flow_note "[sweep_dead_drivers] cells left driving nothing removed"
hold_spare_flops 1
flow_note "[add_spare_gates] spare gates added"

# Gate every scan output with scan_en
# In func mode the chains' last flops are ordinary registers up to 550 um from
# the south edge. An AND with scan_en holds each scan_out low there, so no
# functional path runs to these ports and they stop toggling outside test.
set block [ord::get_db_block]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set enable_net [[$block findBTerm scan_en] getNet]
set gated 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {![string match {scan_out\[*\]} $name]} {
        continue
    }
    set chain_net [$term getNet]
    $term disconnect
    set index [string range $name 9 end-1]
    set gate [odb::dbInst_create $block $and_master "scan_gate_$index"]
    set port_net [odb::dbNet_create $block "scan_gate_out_$index"]
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $port_net
    $term connect $port_net
    set box [[lindex [$term getBPins] 0] getBBox]
    $gate setLocation [$box xMin] [[$block getCoreArea] yMin]
    $gate setPlacementStatus PLACED
    incr gated
}
flow_note "$gated scan outputs gated by scan_en"
global_connect
check_supplies

# Give the registers on long nets the strongest scan flop
# The spine's slices, settings and results drive a hop of a level (136 um) or
# more. A weak flop there needs a string of repeaters for slew, where the
# strongest twin costs less area than one buffer.
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set strong 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDFHx\d_(ASAP7_75t_\w+)$} $master -> suffix] || [string match spare_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $unit}]
    set twin [[ord::get_db] findMaster $::env(TOP_LONG_NET_FLOP)_$suffix]
    if {$span > $::env(TOP_LONG_NET) && $twin ne "NULL" && $twin ne [$inst getMaster]} {
        $inst swapMaster $twin
        incr strong
    }
}
flow_note "$strong registers on nets over $::env(TOP_LONG_NET) um take $::env(TOP_LONG_NET_FLOP)"

# Repair slew, load and fanout
# This also builds the buffer tree of scan_en, which reaches every scan flop.
estimate_parasitics -placement
buffer_ports -inputs -outputs
eval $::env(TOP_PNR_REPAIR_SETTINGS)
repair_design
flow_note "repair_design done"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
flow_note "placement legal"

# Check the constraints reach every endpoint
estimate_parasitics -placement
with_output_to_variable setup_text {check_setup -verbose}
puts $setup_text
if {[regexp -line {^\s*\S} $setup_text]} {
    error "place: check_setup found problems"
}

# Save the database, DEF and netlist
save_stage 3_place
write_def $::env(RESULTS)/3_place.def
write_verilog $::env(RESULTS)/3_place.v

# Record the settings for the target check
set settings [open $::env(RESULTS)/3_place.settings w]
foreach name {TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_CHANNEL_LIMIT TOP_SCAN_MAX_LENGTH TOP_FIRST_CHAIN
        TOP_CORE_CHAINS TOP_FAB_CHAINS TOP_SYNC_PATTERN} {
    puts $settings "$name $::env($name)"
}
close $settings
