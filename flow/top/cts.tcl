# Top clock tree

source flow/common/read_design.tcl
source flow/common/corners.tcl
source flow/common/scan_stitch.tcl
read_corner_libraries
read_liberty -corner ss $::env(TOP_TILE_LIB)
read_liberty -corner ff $::env(TOP_TILE_FAST_LIB)
read_liberty -corner ss $::env(TOP_SRAM_LIB)
read_liberty -corner ff $::env(TOP_SRAM_LIB)
read_lef $::env(TOP_TILE_LEF)
read_lef $::env(TOP_SRAM_LEF)
read_db $::env(RESULTS)/3_place.odb
read_constraints $::env(SDC)
source $::env(RC_TCL)
set_dont_use $::env(TOP_DONT_USE)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Free the spare flops while the clock moves
# Their clock pins move to the taps and the tree builder stops at a dont_touch
# flop, so they are held again once the tree stands.
source flow/top/spares.tcl
hold_spare_flops 0
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

# Rename nets that kept a port's name
# Gating the scan outputs moved each scan_out port onto a new net, and the old
# net, still named scan_out[N], now ends at the AND gate. In a netlist written
# from the DEF that name is the port itself, which then has two drivers and a
# loop through the gate.
set renamed 0
foreach term [$block getBTerms] {
    set net [$block findNet [$term getName]]
    if {$net ne "NULL" && [$term getNet] ne $net} {
        $net rename "[string map {[ _ ] {}} [$term getName]]_chain"
        incr renamed
    }
}
flow_note "$renamed nets renamed off port names"

# Buffer the ports that meet logic directly
# buffer_ports passed over core_rst_n and the scan outputs, whose AND gates are
# constant in func. Each such port gets a buffer of its own, which takes over
# the port's net while the cells move to a new one.
set port_buffer [[ord::get_db] findMaster $::env(TOP_PORT_BUFFER)]
set buffered 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getName] in {core_clk fab_clk}} {
        continue
    }
    set cells [$net getITerms]
    set bare 0
    foreach iterm $cells {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$buffered"]
    set inner [odb::dbNet_create $block "port_buffer_net_$buffered"]
    foreach iterm $cells {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$term getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set box [[lindex [$term getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    incr buffered
}
detailed_placement
global_connect
flow_note "$buffered ports buffered"

# Price clock wires as M5
set_wire_rc -clock -layer $::env(TOP_CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Take the SRAMs off the clock
# The tree builder would put the SRAMs on the tiles' macro tree, which is
# balanced for the tiles' own insertion delay and would clock the SRAMs far
# ahead of the feeders. They are hung on the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set term [$inst findITerm clk]
        lappend srams $inst [[$term getNet] getName]
        $term disconnect
    }
}
flow_note "[expr {[llength $srams] / 2}] SRAM clock pins taken off the clock"

# Place a clock buffer and drive a new net from it
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    place_on_site $buffer [expr {round($x * $unit)}] [expr {round($y * $unit)}]
    return $net
}

# Put a trunk buffer on the legal site nearest its point, and hold it there
# The buffer takes the row and site nearest (x, y). Where that spot overlaps a
# cell that is already held (a tap cell, another trunk buffer or a macro), it
# takes the next row up or down, so that the trunk stays on its line. It is
# then FIRM, and legalization moves the other cells out of its way.
proc place_on_site {inst x y} {
    set block [ord::get_db_block]
    set master [$inst getMaster]
    set rows [$block getRows]
    set best ""
    foreach row $rows {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + [$master getWidth] > [$box xMax]} {
            continue
        }
        set distance [expr {abs([$box yMin] - $y)}]
        lappend best [list $distance $row]
    }
    if {$best eq ""} {
        error "cts: no row holds [$inst getName] at ($x, $y)"
    }
    foreach candidate [lsort -real -index 0 $best] {
        set row [lindex $candidate 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set sx [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
        set sy [$box yMin]
        set free 1
        foreach other [$block getInsts] {
            if {$other eq $inst || [$other getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
                continue
            }
            set obox [$other getBBox]
            if {$sx < [$obox xMax] && $sx + [$master getWidth] > [$obox xMin] &&
                    $sy < [$obox yMax] && $sy + [$master getHeight] > [$obox yMin]} {
                set free 0
                break
            }
        }
        if {$free} {
            $inst setOrient [$row getOrient]
            $inst setLocation $sx $sy
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "cts: no free site for [$inst getName] near ($x, $y)"
}

# Find the levels
# Each level's tap sits on the spine's centre line, level with the middle of
# its two tiles.
set die [$block getDieArea]
set spine_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $unit}]
set level_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sca_tile"} {
        set box [$inst getBBox]
        lappend level_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    }
}
set level_y [lsort -unique -real $level_y]
if {[llength $level_y] != 4} {
    error "cts: tiles stand on [llength $level_y] levels, not 4"
}

# Lay a straight trunk run with repeaters
# A run longer than TOP_TRUNK_MAX_RUN gets repeaters at equal steps, so that
# no wire between two trunk buffers is longer. Returns the net that reaches the
# run's end, where the caller puts the next buffer.
proc trunk_run {name master x0 y0 x1 y1 input} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / $::env(TOP_TRUNK_MAX_RUN) - 1e-6)))}]
    set net $input
    for {set step 1} {$step < $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        set net [clock_buffer ${name}_repeater_$step $master [expr {$x0 + ($x1 - $x0) * $fraction}] \
            [expr {$y0 + ($y1 - $y0) * $fraction}] $net]
    }
    return $net
}

# Build the core clock trunk
# The trunk runs from the core_clk port to the spine's centre line and up it to
# a point midway between levels 1 and 2. From there two equal branches, each
# with a buffer of its own, reach the points between levels 0 and 1 and between
# 2 and 3, and each of those drives the taps of its two levels over equal wires.
# Every tap is then the same number of buffers and the same length of wire from
# the port. Runs longer than TOP_TRUNK_MAX_RUN get repeaters, which the
# specification derives with the trunk's layers and rule.
set trunk_master [[ord::get_db] findMaster $::env(TOP_CLOCK_TRUNK_BUFFER)]
set core_net [$block findNet core_clk]
set core_sinks [$core_net getITerms]
set core_port [lindex [[$block findBTerm core_clk] getBPins] 0]
set port_x [expr {([[$core_port getBBox] xMin] + [[$core_port getBBox] xMax]) / 2.0 / $unit}]
set south_y [expr {[lindex $level_y 0] / 2.0}]
set centre_y [expr {([lindex $level_y 1] + [lindex $level_y 2]) / 2.0}]
set lower_y [expr {([lindex $level_y 0] + [lindex $level_y 1]) / 2.0}]
set upper_y [expr {([lindex $level_y 2] + [lindex $level_y 3]) / 2.0}]
set mid_y [expr {($south_y + $centre_y) / 2.0}]
set net [clock_buffer core_trunk_root $trunk_master $port_x 1.0 $core_net]
set net [trunk_run core_trunk_south $trunk_master $port_x 1.0 $spine_x $south_y $net]
set net [clock_buffer core_trunk_south $trunk_master $spine_x $south_y $net]
set net [trunk_run core_trunk_mid $trunk_master $spine_x $south_y $spine_x $mid_y $net]
set net [clock_buffer core_trunk_mid $trunk_master $spine_x $mid_y $net]
set net [trunk_run core_trunk_centre $trunk_master $spine_x $mid_y $spine_x $centre_y $net]
set centre_lower [clock_buffer core_trunk_centre_lower $trunk_master $spine_x $centre_y $net]
set centre_upper [clock_buffer core_trunk_centre_upper $trunk_master $spine_x $centre_y $net]
set lower [trunk_run core_trunk_lower $trunk_master $spine_x $centre_y $spine_x $lower_y $centre_lower]
set upper [trunk_run core_trunk_upper $trunk_master $spine_x $centre_y $spine_x $upper_y $centre_upper]
set lower [clock_buffer core_trunk_lower $trunk_master $spine_x $lower_y $lower]
set upper [clock_buffer core_trunk_upper $trunk_master $spine_x $upper_y $upper]
set tap_nets {}
foreach level {0 1 2 3} branch [list $lower $lower $upper $upper] {
    lappend tap_nets [clock_buffer core_tap_$level $trunk_master $spine_x [lindex $level_y $level] $branch]
}

# Move each core_clk sink to the tap of its level
# The south band hangs on level 0's tap, the nearest.
set bounds [list -1e9]
foreach lower_level [lrange $level_y 0 2] upper_level [lrange $level_y 1 3] {
    lappend bounds [expr {($lower_level + $upper_level) / 2.0}]
}
set moved [dict create 0 0 1 0 2 0 3 0]
foreach iterm $core_sinks {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set y [expr {$y / $unit}]
    set level 0
    foreach bound [lrange $bounds 1 end] {
        if {$y >= $bound} {
            incr level
        }
    }
    $iterm disconnect
    $iterm connect [lindex $tap_nets $level]
    dict incr moved $level
}
flow_note "core_clk trunk: taps at [join [lmap y $level_y {format %.1f $y}] {, }] um, sinks by level [dict values $moved]"

# Build the fabric clock's tap
# fab_clk serves the register file in the south band: one buffer at the port
# and one tap at the middle of its registers.
set fab_net [$block findNet fab_clk]
set fab_sinks [$fab_net getITerms]
set sum_x 0.0
set sum_y 0.0
foreach iterm $fab_sinks {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set count [llength $fab_sinks]
set fab_port [lindex [[$block findBTerm fab_clk] getBPins] 0]
set fab_port_x [expr {([[$fab_port getBBox] xMin] + [[$fab_port getBBox] xMax]) / 2.0 / $unit}]
set fab_x [expr {$sum_x / $count / $unit}]
set fab_y [expr {$sum_y / $count / $unit}]
set net [clock_buffer fab_trunk_root $trunk_master $fab_port_x 1.0 $fab_net]
set net [trunk_run fab_trunk $trunk_master $fab_port_x 1.0 $fab_x $fab_y $net]
set fab_tap [clock_buffer fab_tap $trunk_master $fab_x $fab_y $net]
foreach iterm $fab_sinks {
    $iterm disconnect
    $iterm connect $fab_tap
}
lappend tap_nets $fab_tap
flow_note "fab_clk tap drives $count sinks"

# Give the trunk its rule and layers
# The trunk's nets run on TOP_TRUNK_LAYERS at the layers' own width, with
# TOP_TRUNK_SPACING to any other wire, and repair keeps off them, so that they
# stay as the specification derives them.
source flow/top/trunk.tcl
create_trunk_rule
set trunk [trunk_nets]
foreach net $trunk {
    $net setNonDefaultRule [$block findNonDefaultRule $::env(TOP_TRUNK_RULE)]
    set_dont_touch [get_nets [$net getName]]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set_dont_touch [get_cells [[$term getInst] getName]]
        }
    }
}
route_trunk_on_its_layers
flow_note "[llength $trunk] trunk nets on rule $::env(TOP_TRUNK_RULE), layers $::env(TOP_TRUNK_LAYERS)"
detailed_placement
global_connect

# Find the gates whose registers lie far apart
# The tree builder leaves a net behind a gate as it stands unless it is named.
# A gate drives its registers alone within TOP_GATE_TREE_SPAN, and a net that
# spans more gets a tree of its own.
set gate_nets {}
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set net [[$inst findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $unit}]
    if {$span > $::env(TOP_GATE_TREE_SPAN)} {
        lappend gate_nets $net
    }
}
flow_note "[llength $gate_nets] of $gates nets behind clock gates span over $::env(TOP_GATE_TREE_SPAN) um"

# Build the trees behind the gates, then the leaf trees below the taps
# A gate drives at most 16 registers, so its tree is built of small buffers and
# only where its registers lie far apart. The trees below the taps keep those
# behind the gates as they stand and balance them against the rest. The tiles
# are balanced by the clock tree delay that their Liberty views give, so that
# the tiles' registers and the top's are clocked together.
clock_tree_synthesis -buf_list $::env(TOP_GATE_TREE_BUFFERS) -root_buf [lindex $::env(TOP_GATE_TREE_BUFFERS) 0] \
    -clk_nets [lmap net $gate_nets {$net getName}] {*}$::env(TOP_PNR_CTS_ARGS)
flow_note "trees behind the gates built"
clock_tree_synthesis -buf_list $::env(TOP_CTS_BUFFERS) -root_buf $::env(TOP_CTS_ROOT_BUFFER) \
    -clk_nets [lmap net $tap_nets {$net getName}] {*}$::env(TOP_PNR_CTS_ARGS)
hold_spare_flops 1
flow_note "leaf trees built"

# Put a delay stage between the fabric clock's tap and its tree
# The tree builder gives fab_clk's registers TOP_FAB_TREE_LEVELS - 1 levels of
# buffers below the tap, where the reference arrivals count one more, and the
# clock came 18 ps early at SS in release 1.4. A stage of the trunk's buffer,
# held beside the tap, adds that level once the tree stands: put in ahead of
# the build, it gave a tree one level deeper and the clock 14 ps late. The
# levels are counted, so that a tree of another depth stops the stage. With
# TOP_FAB_STAGE at 0 no stage goes in, for a tree already deep enough.
if {$::env(TOP_FAB_STAGE)} {
    set stage [odb::dbInst_create $block $trunk_master fab_tap_stage]
    set stage_net [odb::dbNet_create $block fab_tap_stage_net]
    $stage_net setSigType CLOCK
    foreach term [$fab_tap getITerms] {
        if {![$term isOutputSignal]} {
            $term disconnect
            $term connect $stage_net
        }
    }
    [$stage findITerm A] connect $fab_tap
    [$stage findITerm Y] connect $stage_net
    place_on_site $stage [expr {round($fab_x * $unit)}] [expr {round($fab_y * $unit)}]
    set_dont_touch [get_cells fab_tap_stage]
}
set depths [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set levels 0
    set gated 0
    while {$net ne "NULL" && $net ne $fab_tap && $levels < 64} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set gated 1
            set net [[$driver findITerm CLK] getNet]
        } else {
            incr levels
            set net [[$driver findITerm A] getNet]
        }
    }
    if {$net eq $fab_tap && !$gated} {
        dict incr depths $levels
    }
}
flow_note "fab_clk registers by buffer levels below the tap: $depths"
if {[dict keys $depths] ne $::env(TOP_FAB_TREE_LEVELS)} {
    error "cts: fab_clk's free registers stand [dict keys $depths] levels below the tap, not $::env(TOP_FAB_TREE_LEVELS)"
}


# Tell whether a clock buffer lies behind a clock gate
proc behind_gate {buffer} {
    set net [[$buffer findITerm A] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Find the leaf nets of the free register tree
# A leaf behind a clock gate would stop the SRAM's clock with the gate.
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set flop ""
    set other 0
    foreach term [$net getITerms] {
        set cell [$term getInst]
        if {[$term isOutputSignal]} {
            set driver $cell
        } elseif {[[$term getMTerm] getName] eq "CLK" && [string match SDF* [[$cell getMaster] getName]]} {
            set flop $cell
        } else {
            incr other
        }
    }
    if {$driver ne "" && $flop ne "" && !$other && [regexp {^BUF} [[$driver getMaster] getName]]
        && ![behind_gate $driver]} {
        lappend leaves [list $net $driver [scan_clock_root $flop]]
    }
}
flow_note "[llength $leaves] leaf nets on the register trees"

# Hang each SRAM on a leaf buffer of its own
# The new buffer shares the input of the nearest leaf buffer, so the SRAM is
# clocked with the registers around it. Put on the leaf net itself, the SRAM's
# 25 fF clock pin slowed the edge at its 27 registers to 138 ps.
set sram_buffer [[ord::get_db] findMaster $::env(TOP_SRAM_CLOCK_BUFFER)]
set index 0
foreach {inst clock} $srams {
    set term [$inst findITerm clk]
    lassign [$term getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf net driver root
        if {$root ne $clock} {
            continue
        }
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of $clock for [$inst getName]"
    }
    set buffer [odb::dbInst_create $block $sram_buffer "sram_clkbuf_$index"]
    set net [odb::dbNet_create $block "sram_clknet_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $term connect $net
    lassign [$best getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    flow_note [format "%s clock from sram_clkbuf_%d beside %s, %.1f um away" [$inst getName] $index \
        [$best getName] [expr {$best_distance / $unit}]]
    incr index
}

# Delay the clock of the interface port registers
# The port budgets and the views count from the mean arrival at the port
# registers, which the references in the target check fix. The leaf trees
# balance these registers with the rest of their tap's tree, and on the
# 1,200 MHz grade they came early at SS. TOP_PORT_CLOCK_DELAY gives, for
# each clock, the cells of a delay chain that the specification derives.
# Every leaf net that drives interface port registers among others hands them
# to a copy of its leaf buffer, which shares the leaf buffer's input behind the
# chain; a leaf that drives port registers alone takes the chain ahead of it.
# The chain thus delays the port registers alone, and their clock keeps the
# leaf's slew. The chains are held as they are, as the trunk is.
proc port_registers {} {
    set registers [dict create]
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_name $port]
        if {$name in {scan_en core_rst_n fab_rst_n} || [string match scan_* $name]} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $pins {
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
                dict set registers [$inst getName] $inst
            }
        }
    }
    return [dict values $registers]
}
set delays [expr {[info exists ::env(TOP_PORT_CLOCK_DELAY)] ? $::env(TOP_PORT_CLOCK_DELAY) : ""}]
set delayed 0
set leaf_ports [dict create]
if {[llength $delays]} {
    foreach inst [port_registers] {
        set clock [scan_clock_root $inst]
        if {[dict exists $delays $clock] && [llength [dict get $delays $clock]]} {
            dict lappend leaf_ports [[[$inst findITerm CLK] getNet] getName] $inst
        }
    }
}
set index 0
dict for {leaf registers} $leaf_ports {
    set net [$block findNet $leaf]
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        error "cts: leaf net $leaf of the port registers has no buffer driving it"
    }
    set clock [scan_clock_root [lindex $registers 0]]
    lassign [$driver getLocation] x y
    set chain_net [[$driver findITerm A] getNet]
    set cells {}
    foreach master [dict get $delays $clock] {
        set chain_net [clock_buffer port_delay_${index}_[llength $cells] [[ord::get_db] findMaster $master] \
            [expr {$x / $unit}] [expr {$y / $unit}] $chain_net]
        lappend cells port_delay_${index}_[llength $cells]
    }
    if {[llength $registers] == [llength [$net getITerms]] - 1} {
        # The leaf drives port registers alone, so the chain goes ahead of it
        set term [$driver findITerm A]
        $term disconnect
        $term connect $chain_net
        set_dont_touch [get_cells [$driver getName]]
        flow_note "[$driver getName] drives port registers alone"
    } else {
        set copy [odb::dbInst_create $block [$driver getMaster] port_leaf_$index]
        set copy_net [odb::dbNet_create $block port_leaf_${index}_net]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $chain_net
        [$copy findITerm Y] connect $copy_net
        place_on_site $copy $x $y
        lappend cells port_leaf_$index
        foreach inst $registers {
            set term [$inst findITerm CLK]
            $term disconnect
            $term connect $copy_net
        }
    }
    foreach name $cells {
        set_dont_touch [get_cells $name]
    }
    flow_note [format "%d %s port registers of %s behind %d delay cells" \
        [llength $registers] $clock $leaf [llength [dict get $delays $clock]]]
    incr delayed [llength $registers]
    incr index
}
flow_note "$delayed interface port registers behind delay chains"
detailed_placement
global_connect

# Read the constraints again behind the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Report the tree before repair
set tree_report $::env(RESULTS)/4_cts_tree.txt
report_corners $tree_report
set file [open $tree_report a]
foreach scene {ss ff} {
    with_output_to_variable text {report_clock_latency -include_internal_latency -scenes $scene -digits 1}
    puts $file "Latency with the tiles' internal tree, $scene\n$text"
}
close $file

# Repair slew and load, then setup
# Hold waits for the routed wires (hold_eco.tcl). Repaired here on the
# placement's estimate, which puts the clock about 20% later than the
# extracted wires do, hold took three times the buffers that the routed top
# needs. The tool layer may add settings of its own that keep the port buffers.
eval $::env(TOP_PNR_REPAIR_SETTINGS)
eval $::env(TOP_PNR_PORT_SETTINGS)
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) {*}$::env(TOP_PNR_REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
flow_note "timing repaired"

# Legalize the new cells
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report the tree and the slack at both corners
estimate_parasitics -placement
set report $::env(RESULTS)/4_cts_report.txt
report_corners $report
puts [exec cat $report]

save_stage 4_cts
