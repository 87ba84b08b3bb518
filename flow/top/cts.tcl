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

# Build the trees
# The tiles are balanced by the clock tree delay that their Liberty views give,
# so that the tiles' registers and the top's are clocked together.
clock_tree_synthesis -buf_list $::env(TOP_CTS_BUFFERS) -root_buf $::env(TOP_CTS_ROOT_BUFFER) \
    {*}$::env(TOP_PNR_CTS_ARGS)
flow_note "clock trees built"

# Find the leaf nets of the register tree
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
    if {$driver ne "" && $flop ne "" && !$other && [regexp {^BUF} [[$driver getMaster] getName]]} {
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

# Repair slew and load, then setup and hold
# The tool layer may add settings of its own that keep the port buffers.
eval $::env(TOP_PNR_PORT_SETTINGS)
repair_design {*}$::env(TOP_PNR_REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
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
