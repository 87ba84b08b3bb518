# Layout picture

# Read the cells, any macros and the placed design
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

# Show cells, macros and pins, and leave out the power grid and wires
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true

# Write the picture at a fixed width
set width $::env(PICTURE_WIDTH)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {double([$die dx]) / $width / [$block getDefUnits]}]
save_image -resolution $scale $::env(PICTURE_PNG)
puts "flow: picture $::env(PICTURE_PNG)"
