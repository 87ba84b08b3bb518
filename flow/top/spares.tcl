# Top spare cells

# Find the group points
# One row of groups runs along the south band and one column up the spine's
# centre line, TOP_SPARE_PITCH apart, so that every standard cell of the top
# lies within the distance that the specification derives.
proc spare_points {} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set pitch $::env(TOP_SPARE_PITCH)
    set band_y [expr {[$core yMin] / $unit + $::env(TOP_SOUTH_BAND) / 2.0}]
    set spine_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $unit}]
    set points {}
    for {set x [expr {[$core xMin] / $unit + $pitch / 2.0}]} {$x < [$core xMax] / $unit} {set x [expr {$x + $pitch}]} {
        lappend points [list $x $band_y]
    }
    for {set y [expr {$band_y + $pitch}]} {$y < [$core yMax] / $unit} {set y [expr {$y + $pitch}]} {
        lappend points [list $spine_x $y]
    }
    return $points
}

# Make one cell at a point
proc spare_cell {name master_name x y} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Add a scan flop to each group
# Its D is tied low and its clock is core_clk, so that the tree builder clocks
# it with its neighbours and the stitch puts it on a chain. Once stitched it is
# held dont_touch against repair, but for the tree builder, which stops at such
# a flop and frees it for that step alone.
proc add_spare_flops {} {
    set block [ord::get_db_block]
    set clock [$block findNet core_clk]
    set group 0
    foreach point [spare_points] {
        lassign $point x y
        set tie [spare_cell spare_${group}_flop_tie $::env(TOP_SPARE_TIE) $x $y]
        set low [odb::dbNet_create $block spare_${group}_flop_low]
        [$tie findITerm L] connect $low
        set flop [spare_cell spare_${group}_flop $::env(TOP_SPARE_FLOP) $x $y]
        [$flop findITerm D] connect $low
        [$flop findITerm CLK] connect $clock
        incr group
    }
    return $group
}

# Add the gates of each group
# The inputs are tied low, at most TOP_SPARE_TIE_PINS to a tie cell, because
# repair buffers a tie net that holds more. The outputs are left open, and each
# gate and tie is held dont_touch so that no repair or sweep takes it.
proc add_spare_gates {} {
    set block [ord::get_db_block]
    set group 0
    set count 0
    foreach point [spare_points] {
        lassign $point x y
        set low ""
        set pins $::env(TOP_SPARE_TIE_PINS)
        set ties 0
        set index 0
        foreach master_name $::env(TOP_SPARE_GATES) {
            set gate [spare_cell spare_${group}_$index $master_name $x $y]
            set inputs [lsearch -all -inline -not [lmap term [$gate getITerms] {
                expr {[$term isInputSignal] ? $term : ""}
            }] {}]
            if {$pins + [llength $inputs] > $::env(TOP_SPARE_TIE_PINS)} {
                set tie [spare_cell spare_${group}_tie_$ties $::env(TOP_SPARE_TIE) $x $y]
                set low [odb::dbNet_create $block spare_${group}_low_$ties]
                [$tie findITerm L] connect $low
                $tie setDoNotTouch 1
                set pins 0
                incr ties
            }
            foreach term $inputs {
                $term connect $low
            }
            incr pins [llength $inputs]
            $gate setDoNotTouch 1
            incr index
            incr count
        }
        incr group
    }
    return $count
}

# Free or hold the spare flops
proc hold_spare_flops {held} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_*_flop [$inst getName]]} {
            $inst setDoNotTouch $held
        }
    }
}
