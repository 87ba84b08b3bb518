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

# Drop the power grid from the picture, which would hide the cells
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

# Write the picture at a fixed width
set width $::env(PICTURE_WIDTH)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {double([$die dx]) / $width / [$block getDefUnits]}]
save_image -resolution $scale $::env(PICTURE_PNG)
puts "flow: picture $::env(PICTURE_PNG)"
