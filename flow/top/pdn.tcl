# Top power grid

source flow/common/read_design.tcl
read_libraries [concat $::env(LIB_SS) $::env(TOP_TILE_LIB) $::env(TOP_SRAM_LIB)]
read_lef $::env(TOP_TILE_LEF)
read_lef $::env(TOP_SRAM_LEF)
read_db $::env(RESULTS)/2_1_floorplan.odb
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the bump columns and rows
# Each supply has a bump every 40 um in both directions, and VSS sits 20 um
# across and up from VDD. The M9 and M8 straps of the two supplies alternate
# every 4 um, so that every bump lands on an M9 strap of its own net.
set pitch $::env(TOP_BUMP_PITCH)
set offset $::env(TOP_BUMP_OFFSET)
set half [expr {$pitch / 2.0}]

# Size the bump meshes
# With straps on the bump lines alone (1.6 um every 40 um), VSS dropped 11.3 mV
# (1.61%), about 4 mV of it along M7 between M8 rows 40 um apart and some 5 mV
# in M8 and M9. Straps of 2.0 um, the kit's widest on M8 and M9, every 8 um per
# supply cut the M7 runs to 4 um and make both layers a mesh of half cover.
set mesh_width 2.0
set mesh_pitch [expr {$pitch / 5.0}]
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]

# Build the core grid
# Rails on M1 and M2 follow the rows. M5 and M6 straps every 5.4 um, as in the
# tile, serve the spine and the south band, where the tiles do not block them.
# M7 straps every 10.8 um cross every tile's M6 supply pins and every M6 strap.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $::env(TOP_M5_STRAP_WIDTH) -spacing $::env(TOP_M5_STRAP_SPACING) \
    -pitch $::env(TOP_M5_STRAP_PITCH) -offset $::env(TOP_M5_STRAP_OFFSET)
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $offset \
    -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $offset \
    -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the upper vias
# pdngen's default arrays between M6 and M7 and between M8 and M9 break the cut
# spacing rules of the kit, so their cut pitch is set by hand.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the tiles
# A tile's supply pins are M6 straps across its width. The top's M7 straps pass
# over it and drop onto each pin.
define_pdn_grid -macro -name tiles -cells sca_tile -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Join the SRAMs
# fakeram's supply pins are M4 bars across its width. M5 straps over the macro
# reach them and the top's M6 straps.
define_pdn_grid -macro -name srams -cells fakeram_256x128 -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# Check the grid
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Refuse a south edge whose bottom rails lost their vias
# Where a port sat on an M5 strap, the strap stopped short of the bottom rails and
# the rails of the port buffers fed only through the 18 nm M1 and M2 lines. Every
# M5 strap of each supply must reach the lowest rail of that supply.
foreach net {VDD VSS} {
    set rails {}
    set straps {}
    set stacks {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                if {[[$via getBottomLayer] getName] eq "M4"} {
                    lappend stacks [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                }
            } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getDX] > [$box getDY]} {
                lappend rails [$box yMin]
            } elseif {[[$box getTechLayer] getName] eq "M5" && [$box yMin] < 20 * $unit} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
    set lowest [tcl::mathfunc::min {*}$rails]
    set missing {}
    foreach strap [lsort -unique $straps] {
        lassign $strap x0 x1
        set found 0
        foreach stack $stacks {
            lassign $stack v0 v1 w0 w1
            if {$v0 < $x1 && $v1 > $x0 && $w0 <= $lowest && $w1 >= $lowest} {
                set found 1
            }
        }
        if {!$found} {
            lappend missing [format %.2f [expr {$x0 / $unit}]]
        }
    }
    if {[llength $missing]} {
        error "pdn: [llength $missing] of [llength $straps] M5 $net straps miss the lowest rail, at x = $missing"
    }
    flow_note "lowest $net rail joined to all [llength $straps] M5 straps"
}

# List the bumps as supply sources
# Each bump is given as five points along its M9 strap, 4 um apart, because one
# point a bump overstates the drop of a pad that is about 16 um wide.
set die [$block getDieArea]
set width [expr {[$die dx] / $unit}]
set height [expr {[$die dy] / $unit}]
set sources [open $::env(RESULTS)/power_sources.toml w]
puts $sources "\[power.sources\]"
foreach net {VDD VSS} shift [list 0 $half] {
    set points {}
    for {set x [expr {$offset + $shift}]} {$x < $width - 1} {set x [expr {$x + $pitch}]} {
        for {set y [expr {$offset + $shift}]} {$y < $height - 1} {set y [expr {$y + $pitch}]} {
            foreach step {-8 -4 0 4 8} {
                set point [expr {$y + $step}]
                if {$point > 0 && $point < $height} {
                    lappend points [format {["M9", %.3f, %.3f]} $x $point]
                }
            }
        }
    }
    puts $sources "$net = \[\n    [join $points ",\n    "]\n\]"
    flow_note "[llength $points] source points on $net"
}
close $sources

save_stage 2_2_pdn
