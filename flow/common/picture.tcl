# Layout picture

# Read the cells, any macros and the routed design
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
foreach lef [split [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]] {
    if {$lef ne ""} {
        read_lef $lef
    }
}
read_def $::env(PICTURE_DEF)

# Hide the supply wiring and the insides of the macros
# The supply meshes cover the cells, and a macro's obstructions and pins fill
# its outline. PICTURE_HIDE names further display controls to hide.
set hidden {Nets/Power Nets/Ground Misc/Instances/Blockages Misc/Instances/Pins}
if {[info exists ::env(PICTURE_HIDE)]} {
    lappend hidden {*}$::env(PICTURE_HIDE)
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}

# Keep the wires of the named nets alone
if {[info exists ::env(PICTURE_NETS)]} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getName] ni $::env(PICTURE_NETS) && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Draw at twice the width, then shrink to 16 colours
# A cell smaller than a pixel is not drawn, and the shrink averages the cells
# of the top into grey. Full colour made the tile's picture 1 MB. PICTURE_AREA
# gives a window in microns instead of the die.
set width $::env(PICTURE_WIDTH)
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
    [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
if {[info exists ::env(PICTURE_AREA)]} {
    set area $::env(PICTURE_AREA)
}
set scale [expr {double([lindex $area 2] - [lindex $area 0]) / (2 * $width)}]
close [file tempfile drawing .png]
save_image -area $area -resolution $scale {*}$options $drawing
exec magick $drawing -resize ${width}x -colors 16 PNG8:$::env(PICTURE_PNG)
file delete $drawing
puts "flow: picture $::env(PICTURE_PNG), [file size $::env(PICTURE_PNG)] bytes"
