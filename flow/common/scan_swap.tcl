# Scan flop swap

# Replace every DFFHQN by its SDFH twin of the same drive and Vt
# The twin has two more pins, which swapMaster refuses, so each flop is made anew
# under its own name on the same nets. SDFHx1 to x4 have QN only, like DFFHQN, so
# the stored polarity is kept. SE and SI stay open until the chains are stitched.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
            continue
        }
        set twin [$db findMaster SDFHx${drive}_$suffix]
        if {$twin eq "NULL"} {
            error "scan swap: $name has no scan twin"
        }
        set instance_name [$inst getName]
        set connections {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL"} {
                lappend connections [[$term getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $instance_name]
        foreach {pin net} $connections {
            [$flop findITerm $pin] connect $net
        }
        incr swapped
    }

    # Refuse any register that stays without scan
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match DFF* $name] || [string match DLL* $name] || [string match DHL* $name]} {
            error "scan swap: [$inst getName] ($name) has no scan twin"
        }
    }
    return $swapped
}
