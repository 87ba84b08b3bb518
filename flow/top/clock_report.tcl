# Clock report of the routed top

set corner $::env(CORNER)
set mode $::env(SCA_MODE)
set slew_limit $::env(CLOCK_SLEW_LIMIT)
set summary_file $::env(CLOCK_DIR)/$corner.txt
file delete $summary_file

# Read one corner's cells and both levels' final netlists
foreach lib [concat $::env(LIB_$corner) $::env(TOP_SRAM_LIB)] {
    read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

# Read the top's wires and each tile copy's
read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == sca_tile" *]
if {[llength $tiles] != 8} {
    error "clock: [llength $tiles] tile copies found, 8 expected"
}
foreach tile $tiles {
    read_spef -path [string map {[ \\[ ] \\]} [get_full_name $tile]] $::env(TILE_SPEF)
}
puts "clock: $corner read, with [llength $tiles] tile copies"

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set clocks {core_clk fab_clk}
foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        error "clock: no clock $clock in $::env(SDC)"
    }
}

# Format one row of arrival figures
proc figures {label clock values} {
    if {![llength $values]} {
        return [format "%-22s %-9s %6d %8s %8s %8s" $label $clock 0 - - -]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%-22s %-9s %6d %8.1f %8.1f %8.1f" $label $clock [llength $values] $low $mean $high]
}

# Sort the register clock pins by level and clock
# A register behind a clock gate whose enable is held constant gets no rising
# edge in the timer, so every register is counted here and one without a clock
# stops the report rather than dropping out of the figures.
puts "clock: timing the trees"
set tile_names [lmap tile $tiles {get_full_name $tile}]
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set found [get_property $pin clocks]
    if {![llength $found]} {
        lappend unclocked $name
        continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "fakeram_256x128"} {
        set kind sram
    } elseif {[lindex [split $name /] 0] in $tile_names} {
        set kind tile
    } else {
        set kind top
    }
    set clock [get_name [lindex $found 0]]
    dict set arrivals $name [list $kind $clock [get_property $pin arrival_max_rise]]
}
if {[llength $unclocked]} {
    error "clock: [llength $unclocked] register clock pins without a clock, such as [lrange $unclocked 0 2]"
}
puts "clock: [dict size $arrivals] register clock pins, every one clocked"

# Measure the tile clock pins at the first cell inside each tile
set tile_pins {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
        set inner [get_nets -quiet [string map {[ \\[ ] \\]} [get_full_name $pin]]]
        set loads [get_pins -quiet -of_objects $inner -filter "direction == input"]
        if {![llength $loads] || ![sta::is_clock [lindex $loads 0]]} {
            continue
        }
        set clock [get_name [lindex [get_property [lindex $loads 0] clocks] 0]]
        set latest [tcl::mathfunc::max {*}[lmap load $loads {get_property $load arrival_max_rise}]]
        dict lappend tile_pins $clock $latest
    }
}
if {[llength [concat {*}[dict values $tile_pins]]] != [llength $tiles]} {
    error "clock: [llength [concat {*}[dict values $tile_pins]]] tile clock pins found, [llength $tiles] expected"
}

# Find the registers that the ports reach in one stage
# scan_en is held by case analysis, and the reset pins are bounded with the
# clock latency ignored, so neither counts. Constant nets are not traced, which
# leaves out the scan outputs in func. The scan ports are kept apart from the
# functional interfaces, because in func they carry nothing.
set port_registers {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_name $port]
    if {$name in {scan_en core_rst_n fab_rst_n}} {
        continue
    }
    set group [expr {[string match scan_* $name] ? "scan" : "interface"}]
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
        if {[llength $clock_pin] != 1} {
            error "clock: [get_full_name $pin] is on a port path but has no single clock pin"
        }
        dict set port_registers [get_full_name $clock_pin] $group 1
    }
}
puts "clock: [dict size $port_registers] registers on port paths"

# Find the interface registers behind a clock gate
# Their clock arrival is what the port budgets count from, so none may be gated.
set gated_ports {}
dict for {name groups} $port_registers {
    if {![dict exists $groups interface]} {
        continue
    }
    foreach cell [get_fanin -to [get_pins $name] -flat -only_cells] {
        if {[string match ICG* [get_property $cell ref_name]]} {
            lappend gated_ports $name
            break
        }
    }
}
puts "clock: [llength $gated_ports] interface registers behind a clock gate"

# Write the insertion delay and port register tables
set summary [open $summary_file w]
puts $summary "# sca_top clocks, mode $mode, corner $corner"
puts $summary "# Late arrivals in ps from the clock port, with the sign-off derates"
puts $summary ""
puts $summary [format "%-22s %-9s %6s %8s %8s %8s" "Insertion delay" clock pins min mean max]
foreach clock $clocks {
    foreach {kind label} {top "top registers" tile "tile registers" sram "SRAM clock pins"} {
        set values {}
        dict for {name item} $arrivals {
            lassign $item level owner arrival
            if {$level eq $kind && $owner eq $clock} {
                lappend values $arrival
            }
        }
        if {[llength $values] || $kind eq "top"} {
            puts $summary [figures $label $clock $values]
        }
        if {$kind eq "top" && [dict exists $tile_pins $clock]} {
            puts $summary [figures "tile clock pins" $clock [dict get $tile_pins $clock]]
        }
    }
}
puts $summary ""
puts $summary [format "%-22s %-9s %6s %8s %8s %8s %8s" "Port registers" clock pins min mean max skew]
foreach clock $clocks {
    foreach {groups levels label} {interface {top tile sram} "interfaces" scan top "scan, top"
        scan tile "scan, tiles" {interface scan} {top tile sram} "all ports"} {
        set values {}
        dict for {name item} $arrivals {
            lassign $item level owner arrival
            if {$owner ne $clock || $level ni $levels || ![dict exists $port_registers $name]} {
                continue
            }
            foreach group $groups {
                if {[dict exists $port_registers $name $group]} {
                    lappend values $arrival
                    break
                }
            }
        }
        if {![llength $values]} {
            continue
        }
        set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        puts $summary [format "%s %8.1f" [figures $label $clock $values] $skew]
    }
}
flush $summary

# Take the slew at every pin of the clock networks
puts "clock: reading the clock slew"
set slews {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    foreach pin [get_pins -of_objects $cell] {
        if {![sta::is_clock $pin]} {
            continue
        }
        set found [get_property $pin clocks]
        set clock [expr {[llength $found] ? [get_name [lindex $found 0]] : "none"}]
        set kind [expr {[dict exists $arrivals [get_full_name $pin]] ? "sink" : "tree"}]
        dict lappend slews "$clock $kind" [list [get_property $pin slew_max] [get_full_name $pin]]
    }
}
puts $summary ""
puts $summary [format "%-22s %6d  %s" "Gated port registers" [llength $gated_ports] [lindex $gated_ports 0]]
puts $summary ""
puts $summary [format "%-22s %-9s %6s %8s %8s  %s" "Clock slew" clock pins worst "over $slew_limit" "worst pin"]
foreach clock $clocks {
    foreach {kind label} {tree "tree cell pins" sink "clock sinks"} {
        if {![dict exists $slews "$clock $kind"]} {
            error "clock: no $label on $clock"
        }
        set items [lsort -real -decreasing -index 0 [dict get $slews "$clock $kind"]]
        set over 0
        foreach item $items {
            if {[lindex $item 0] > $slew_limit} {
                incr over
            }
        }
        lassign [lindex $items 0] worst worst_pin
        puts $summary [format "%-22s %-9s %6d %8.1f %8d  %s" $label $clock [llength $items] $worst $over $worst_pin]
    }
}
flush $summary

# Price the derate on the worst setup path at the slow corner
# The global derates go to 1.0 while the SRAM's own 10% stays, and the same
# start and end are timed again.
if {$corner eq "SS"} {
    puts "clock: timing the worst setup path without the derates"
    set worst ""
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        error "clock: no setup path found"
    }
    set derated [get_property $worst slack]
    set start [get_property $worst startpoint]
    set end [get_property $worst endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -early 1.0 $kind
        set_timing_derate -late 1.0 $kind
    }
    set plain [get_property [lindex [find_timing_paths -path_delay max -from $start -to $end] 0] slack]
    puts $summary ""
    puts $summary "Worst setup path, from $start_name to $end_name"
    puts $summary [format "%-22s %8.1f" "slack with derates" $derated]
    puts $summary [format "%-22s %8.1f" "slack without" $plain]
    puts $summary [format "%-22s %8.1f" "OCV cost" [expr {$plain - $derated}]]
}
close $summary
puts [exec cat $summary_file]
puts "clock: $corner done"
