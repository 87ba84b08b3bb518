# Top ECO: new cone, placement and global routes

source flow/eco/read_top.tcl
read_db $::env(ECO_START)
source $::env(RC_TCL)
set_wire_rc -clock -layer $::env(TOP_CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    $::env(TOP_ROUTING_ADJUSTMENT)
set block [ord::get_db_block]

# Record where every start cell stands
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
flow_note "[dict size $start_places] start cells"

# Clear the fill, which finishing lays again
remove_fillers
global_route -start_incremental

# Apply the cone patch
source $::env(ECO_PATCH_TCL)
flow_note "[llength $eco_added] cells added, [llength $eco_removed] removed"

# Place each new cell at the mean of the pins that it joins
# Cells that join only other new cells take their place in a later round.
set unit [expr {double([$block getDbUnitsPerMicron])}]
for {set round 0} {$round < 4} {incr round} {
    foreach inst $eco_added {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            continue
        }
        set xs {}
        set ys {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || ![$peer isPlaced]} {
                    continue
                }
                set box [$other getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs]} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $eco_added {
    if {![$inst isPlaced]} {
        error "eco: [$inst getName] joins no placed cell"
    }
    lassign [$inst getLocation] x y
    flow_note [format "%s (%s) near %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / $unit}] \
        [expr {$y / $unit}]]
}

# Legalize the new cells alone
# Every start cell is locked for the placer and set back afterwards, so that
# only the new cells take free sites.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $eco_added} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_dont_use $::env(TOP_DONT_USE)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Refuse a start cell that moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] &&
            [dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
        flow_note "moved: $name"
    }
}
if {$moved} {
    error "eco: $moved start cells moved"
}
foreach inst $eco_added {
    lassign [$inst getLocation] x y
    flow_note [format "%s placed at %.3f %.3f" [$inst getName] [expr {$x / $unit}] [expr {$y / $unit}]]
}

# Clear the wires of every net whose pins changed
set changed {}
foreach net [lsort -unique $eco_nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        flow_note "net [$net getName] is empty and removed"
        odb::dbNet_destroy $net
        continue
    }
    lappend changed [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
global_connect
check_supplies

# Write the list of changed nets for the router and the record
set list [open $::env(RESULTS)/eco_nets.txt w]
puts $list [join [lsort $changed] "\n"]
close $list
flow_note "[llength $changed] nets to route: [lsort $changed]"

save_stage 5_1_grt
