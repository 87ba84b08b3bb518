# Scan chain stitching

# Find the clock port behind a flop's clock pin, through buffers and clock gates
proc scan_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Give an output pin a net, making one if it has none
proc scan_output_net {inst pin name} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

# Order flops in a band as a snake over strips two rows high
proc scan_snake {flops strip} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $strip)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered [lsort -integer -index 1 $keyed]
    set ordered [lsort -integer -index 0 $ordered]
    return [lmap item $ordered {lindex $item 2}]
}

# Order flops in a band as a snake, with each clock gate's flops together
# A gate's flops are clocked later than the free ones by the gate's delay, so a
# chain that enters and leaves a gate's group at every flop would need a hold
# buffer at each entry. Each group is taken as one point at its centre, and its
# flops follow one another in their own snake.
proc scan_snake_by_gate {flops strip} {
    set members {}
    foreach inst $flops {
        set key [$inst getName]
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL"} {
            foreach term [$net getITerms] {
                if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
                    set key [$net getName]
                }
            }
        }
        dict lappend members $key $inst
    }
    set keyed {}
    dict for {key group} $members {
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set row [expr {int($sum_y / [llength $group] / $strip)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $key]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set order {}
    foreach item $keyed {
        lappend order {*}[scan_snake [dict get $members [lindex $item 2]] $strip]
    }
    return $order
}

# Stitch the flops of one clock into chains first .. first+count-1
# The flops are cut into count bands of equal size along y, south to north, and
# each band is ordered as a snake. A chain never ends on a synchronizer's first
# stage, because that stage must feed the second stage alone; such a flop trades
# places with the nearest earlier one. Every SDFH has QN only, so each flop
# inverts the shifted data.
proc stitch_scan_chains {clock first count max_length sync_pattern out_file {by_gate 0}} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set enable [[$block findBTerm scan_en] getNet]
    if {$enable eq "NULL"} {
        error "scan stitch: scan_en has no net"
    }

    # Collect the flops of this clock
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        if {[scan_clock_root $inst] eq $clock} {
            lappend flops $inst
        }
    }
    set total [llength $flops]
    if {$total == 0} {
        error "scan stitch: no scan flops on $clock"
    }
    if {$total > $count * $max_length} {
        error "scan stitch: $total flops on $clock exceed $count chains of $max_length"
    }

    # Cut into bands by y
    set keyed [lmap inst $flops {list [lindex [$inst getLocation] 1] [$inst getName] $inst}]
    set keyed [lsort -integer -index 0 [lsort -index 1 $keyed]]
    set report [open $out_file a]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set chain [expr {$first + $index}]
        set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
        set band [lmap item [lrange $keyed $start [expr {$start + $length - 1}]] {lindex $item 2}]
        incr start $length
        if {$by_gate} {
            set order [scan_snake_by_gate $band [expr {2 * 0.27 * $unit}]]
        } else {
            set order [scan_snake $band [expr {2 * 0.27 * $unit}]]
        }

        # Keep synchronizer first stages off the chain's end
        set last [expr {[llength $order] - 1}]
        for {set spare [expr {$last - 1}]} {$spare >= 0 && [string match $sync_pattern [[lindex $order $last] getName]]} {incr spare -1} {
            if {![string match $sync_pattern [[lindex $order $spare] getName]]} {
                set held [lindex $order $last]
                lset order $last [lindex $order $spare]
                lset order $spare $held
            }
        }

        # Connect scan_in, the flops and scan_out
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan stitch: chain $chain has no scan_in or scan_out port"
        }
        set shift_net [$scan_in getNet]
        if {$shift_net eq "NULL"} {
            set shift_net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $shift_net
        }
        set position 0
        foreach inst $order {
            [$inst findITerm SI] connect $shift_net
            [$inst findITerm SE] connect $enable
            set shift_net [scan_output_net $inst QN "scan_chain${chain}_$position"]
            incr position
        }

        # Replace the RTL's tie on scan_out by the last flop
        set tied [$scan_out getNet]
        if {$tied ne "NULL"} {
            $scan_out disconnect
            set terms [$tied getITerms]
            if {[llength $terms] == 1 && [llength [$tied getBTerms]] == 0} {
                set cell [[lindex $terms 0] getInst]
                if {[string match TIE* [[$cell getMaster] getName]]} {
                    odb::dbInst_destroy $cell
                    odb::dbNet_destroy $tied
                }
            }
        }
        $scan_out connect $shift_net

        puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $order] clock $clock"
        foreach inst $order {
            puts $report "  [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]"
        }
        puts "flow: chain $chain holds [llength $order] flops"
    }
    close $report
    return $total
}

# Take out the cells that the stitch left driving nothing
# The RTL ties every scan_out and scan input low, and synthesis may buffer such
# a tie. Once the chains take those pins over, the ties and their buffers drive
# no load, so they are removed, and so on back to the first cell.
proc sweep_dead_drivers {} {
    set block [ord::get_db_block]
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            set dead 1
            set outputs {}
            foreach term [$inst getITerms] {
                if {![$term isOutputSignal]} {
                    continue
                }
                set net [$term getNet]
                if {$net ne "NULL"} {
                    lappend outputs $net
                    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                        set dead 0
                    }
                }
            }
            if {!$dead} {
                continue
            }
            odb::dbInst_destroy $inst
            foreach net $outputs {
                odb::dbNet_destroy $net
            }
            incr removed
            set changed 1
        }
    }
    return $removed
}

