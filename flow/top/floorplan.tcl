# Top floorplan

source flow/common/read_design.tcl
read_libraries [concat $::env(LIB_SS) $::env(TOP_TILE_LIB) $::env(TOP_SRAM_LIB)]
read_lef $::env(TOP_TILE_LEF)
read_lef $::env(TOP_SRAM_LEF)
read_verilog $::env(RESULTS)/synth.v
link_design $::env(TOP)
read_constraints $::env(SDC)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Count the top's own cells and flops per clock
set own_cells 0
set own_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr own_cells
    set own_area [expr {$own_area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
}
set lines [list "own_cells $own_cells" [format "own_area_um2 %.1f" $own_area]]
foreach clock {core_clk fab_clk} {
    set flops 0
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        if {[get_property $cell ref_name] ni {sca_tile fakeram_256x128}} {
            incr flops
        }
    }
    lappend lines "flops_$clock $flops"
}
set counts [open $::env(RESULTS)/synth/flops_per_clock.txt w]
foreach line $lines {
    puts $counts $line
    flow_note $line
}
close $counts

# Find the macros
# Tiles are numbered by the last index in their name. Each SRAM is an activation
# or weight buffer by its wrapper's name, and its level is the first index.
proc name_indexes {name} {
    return [regexp -all -inline {\d+} $name]
}
set tiles {}
set buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "sca_tile"} {
        dict set tiles [lindex [name_indexes $name] end] $inst
    } elseif {$master eq "fakeram_256x128"} {
        if {[regexp -nocase {(a|act\w*)_?(buf|sram|mem)} $name]} {
            set kind activation
        } elseif {[regexp -nocase {(w|weight\w*)_?(buf|sram|mem)} $name]} {
            set kind weight
        } else {
            error "floorplan: SRAM $name is neither an activation nor a weight buffer"
        }
        dict set buffers $kind [lindex [name_indexes $name] 0] $inst
    }
}
if {[lsort -integer [dict keys $tiles]] ne {0 1 2 3 4 5 6 7}} {
    error "floorplan: tiles found [dict keys $tiles], not 0 to 7"
}
foreach kind {activation weight} {
    if {![dict exists $buffers $kind] || [lsort -integer [dict keys [dict get $buffers $kind]]] ne {0 1 2 3}} {
        error "floorplan: $kind buffers are not levels 0 to 3"
    }
}

# Size the die from the tile
# Across: west tile, gap, spine, gap, east tile. Up: the south band that holds the
# ports' logic, then four levels of tiles with a channel between levels. A 55 x 110 um
# tile gives 2 * 55 + 2 * 5 + 50 = 170 um by 20 + 4 * 110 + 3 * 5 = 475 um.
set tile_master [[ord::get_db] findMaster sca_tile]
set tile_width [expr {[$tile_master getWidth] / $unit}]
set tile_height [expr {[$tile_master getHeight] / $unit}]
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set sram_width [expr {[$sram_master getWidth] / $unit}]
set sram_height [expr {[$sram_master getHeight] / $unit}]
set gap $::env(TOP_SPINE_GAP)
set spine $::env(TOP_SPINE_WIDTH)
set channel $::env(TOP_LEVEL_CHANNEL)
set south $::env(TOP_SOUTH_BAND)
set width [expr {2 * $tile_width + 2 * $gap + $spine}]
set height [expr {$south + 4 * $tile_height + 3 * $channel}]

# Snap the die to whole sites and rows
set site_width 0.054
set row_height 0.27
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]
flow_note [format "tile %.3f x %.3f um, die %.3f x %.3f um" $tile_width $tile_height $width $height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $::env(TRACKS_TCL)

# Place the tiles and SRAMs
# Level p starts on a multiple of 0.192 um, so that the tile's M4 (0.048) and M6
# (0.064) pins stay on the top's tracks. The west tile is unmirrored with its pins
# on its east edge. The east tile is mirrored (MY), so its pins face the spine.
# fakeram pins are on its west edge, so the west SRAM is mirrored and the east one
# is not, and both face the feeders on the spine's centre line.
set pin_grid 0.192
set spine_west [expr {$tile_width + $gap}]
set spine_east [expr {$spine_west + $spine}]
set sram_offset [expr {($tile_height - $sram_height) / 2}]
set placements {}
for {set level 0} {$level < 4} {incr level} {
    set y [expr {$south + $level * ($tile_height + $channel)}]
    set y [expr {round($y / $pin_grid) * $pin_grid}]
    set sram_y [expr {round(($y + $sram_offset) / $pin_grid) * $pin_grid}]
    lappend placements [dict get $tiles [expr {2 * $level}]] 0 $y R0
    lappend placements [dict get $tiles [expr {2 * $level + 1}]] [expr {$width - $tile_width}] $y MY
    lappend placements [dict get $buffers activation $level] $spine_west $sram_y MY
    lappend placements [dict get $buffers weight $level] [expr {$spine_east - $sram_width}] $sram_y R0
}
set positions [open $::env(RESULTS)/macro_positions.txt w]
foreach {inst x y orient} $placements {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set line [format "%-40s %-16s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
        [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
    puts $positions $line
    flow_note $line
}
close $positions

# Cut the rows around the macros
# The halo keeps cells off the macros' edges, so that the SRAM pins on M4 and the
# tile pins keep free tracks in front of them.
set halo $::env(TOP_MACRO_HALO)
cut_rows -endcap_master $::env(TOP_TAP_CELL) -halo_width_x $halo -halo_width_y $halo

# Trim the rows between tiles
# Only wires pass between two tiles of a side, and rows there would be a few
# microns tall with nothing to serve. Rows above the south band that reach under
# a tile column are remade over the spine alone.
set south_top [[[dict get $tiles 0] getBBox] yMax]
set trim_west [expr {round(($tile_width + $halo) / $site_width) * $site_width}]
set trim_east [expr {$width - $tile_width - $halo}]
set trimmed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $south_top || ([$box xMin] >= $trim_west * $unit && [$box xMax] <= $trim_east * $unit)} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set y [$box yMin]
    set sites [expr {int(($trim_east - $trim_west) / $site_width)}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [expr {round($trim_west * $unit)}] $y $orient HORIZONTAL $sites \
        [expr {round($site_width * $unit)}]
    incr trimmed
}
flow_note "$trimmed rows trimmed between tiles"

# Keep the tile pins' approach open
# Every tile pin is wired across the strip between the tile and the SRAMs. Soft
# blockages keep global placement out of it, while buffers may still land there.
for {set level 0} {$level < 4} {incr level} {
    set box [[dict get $tiles [expr {2 * $level}]] getBBox]
    set y0 [expr {[$box yMin] / $unit}]
    set y1 [expr {[$box yMax] / $unit}]
    create_blockage -region [list $tile_width $y0 $spine_west $y1] -soft
    create_blockage -region [list $spine_east $y0 [expr {$width - $tile_width}] $y1] -soft
}

# Place the taps
tapcell -distance $::env(TOP_TAP_DISTANCE) -tapcell_master $::env(TOP_TAP_CELL) \
    -endcap_master $::env(TOP_TAP_CELL) -halo_width_x $halo -halo_width_y $halo

# Order the ports by interface
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set groups {}
lappend groups [list s_axis_tvalid s_axis_tready {*}[bus_bits s_axis_tdata 128] s_axis_tlast {*}[bus_bits s_axis_tdest 3]]
lappend groups [list m_axis_tvalid m_axis_tready {*}[bus_bits m_axis_tdata 64] m_axis_tlast]
lappend groups [list ahb_hsel {*}[bus_bits ahb_haddr 12] {*}[bus_bits ahb_htrans 2] ahb_hwrite \
    {*}[bus_bits ahb_hsize 3] {*}[bus_bits ahb_hwdata 32] ahb_hready ahb_hreadyout {*}[bus_bits ahb_hrdata 32] ahb_hresp]
lappend groups [list irq]
lappend groups [list core_clk core_rst_n fab_clk fab_rst_n]
set scan [list scan_en]
for {set chain 0} {$chain < 154} {incr chain} {
    lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend groups $scan

# Check the order against the ports
set order [concat {*}$groups]
set ports [lsort [lmap term [$block getBTerms] {$term getName}]]
if {[lsort $order] ne $ports} {
    error "floorplan: the port order does not list exactly the ports of $::env(TOP)"
}

# Spread the ports over the south edge
# M5 tracks lie at 0.012 + k * 0.048 um. Ports take a whole number of tracks each,
# and 2 um separate the interfaces. A port that lands on or beside an M5 supply
# strap makes the grid cut that strap short of the bottom rails, which then lose
# their vias. Each port therefore moves up to the next track that keeps three
# tracks clear of both straps of the pair. With two, the VSS straps lost their
# vias to the rail on the die's edge wherever a port stood at that distance.
set layer $::env(TOP_PIN_LAYER)
set track_pitch 0.048
set track_offset 0.012
set port_width 0.024
set clearance [expr {3 * $track_pitch}]
set group_gap 2.0
set margin 2.0
set strap_width $::env(TOP_M5_STRAP_WIDTH)
set pair_start [expr {$::env(TOP_M5_STRAP_OFFSET) - $strap_width / 2}]
set rules [dict create track_pitch $track_pitch track_offset $track_offset half_port [expr {$port_width / 2}] \
    clearance $clearance strap_pitch $::env(TOP_M5_STRAP_PITCH) pair_start $pair_start \
    pair_width [expr {2 * $strap_width + $::env(TOP_M5_STRAP_SPACING)}] group_gap $group_gap]
proc clear_track {x rules} {
    dict with rules {
        set x [expr {$track_offset + ceil(($x - $track_offset) / $track_pitch - 1e-6) * $track_pitch}]
        while 1 {
            set phase [expr {fmod($x - $pair_start + $strap_pitch, $strap_pitch)}]
            if {$phase + $half_port > $strap_pitch - $clearance || $phase - $half_port < $pair_width + $clearance} {
                set x [expr {$x + $track_pitch}]
            } else {
                return $x
            }
        }
    }
}
proc spread_ports {groups start step rules} {
    set places {}
    set x $start
    foreach group $groups {
        foreach name $group {
            set x [clear_track $x $rules]
            lappend places $name $x
            set x [expr {$x + $step * [dict get $rules track_pitch]}]
        }
        set x [expr {$x - $step * [dict get $rules track_pitch] + [dict get $rules group_gap]}]
    }
    return $places
}

# Take the widest spacing that fits, then centre the ports
set count [llength $order]
set places {}
for {set step 8} {$step >= 3} {incr step -1} {
    set trial [spread_ports $groups $margin $step $rules]
    if {[lindex $trial end] <= $width - $margin} {
        set places $trial
        break
    }
}
if {$places eq ""} {
    error "floorplan: $count ports do not fit on the south edge clear of the $layer straps"
}
set slack [expr {$width - $margin - [lindex $places end]}]
set centred [spread_ports $groups [expr {$margin + $slack / 2}] $step $rules]
if {[lindex $centred end] <= $width - $margin} {
    set places $centred
}

# Place the ports and write their order
set pins [open $::env(RESULTS)/pin_order.txt w]
foreach {name x} $places {
    place_pin -pin_name $name -layer $layer -location [list $x 0.1] -pin_size [list $port_width 0.2] \
        -force_to_die_boundary
    puts $pins [format "%-16s %9.3f" $name $x]
}
close $pins
flow_note [format "%d ports on %s, %d tracks apart or more, clear of the supply straps" $count $layer $step]

save_stage 2_1_floorplan
