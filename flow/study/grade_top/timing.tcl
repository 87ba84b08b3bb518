# Speed grade timing of the routed top

set level $::env(GRADE_LEVEL)
set corner $::env(CORNER)
set out $::env(GRADE_OUT)
set run [file tail $out]
file delete $out.txt
set ::env(SCA_MODE) func

proc note {text} {
    puts "grade: $::run: $text"
    flush stdout
}

# Read one corner's cells and the top's netlist
# The top alone takes the tile's timing view, flat timing the tile's netlist.
set libraries [concat $::env(LIB_$corner) $::env(TOP_SRAM_LIB)]
if {$level eq "top"} {
    lappend libraries $::env(TILE_VIEWS)/sca_tile_$corner.lib
}
foreach library $libraries {
    if {![file exists $library]} {
        error "grade: no library $library"
    }
    read_liberty $library
}
if {$level eq "flat"} {
    read_verilog $::env(TILE_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design sca_top
set tiles [get_cells -filter "ref_name == sca_tile" *]
if {[llength $tiles] != 8} {
    error "grade: [llength $tiles] tile copies found, 8 expected"
}

# Read the top's wires and each tile copy's
read_spef $::env(TOP_SPEF)
if {$level eq "flat"} {
    foreach tile $tiles {
        read_spef -path [string map {[ \\[ ] \\]} [get_full_name $tile]] $::env(TILE_SPEF)
    }
}
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "grade: no parasitic annotation summary"
}
note "$level read at $corner, $unannotated drivers without wires, $partial with part of their wires"

# Constrain as sign-off does
# Recovery, removal and clock gating checks are on, as in sign-off's timing,
# which this session repeats to the tenth of a picosecond at 0.9375 ns.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
note "constraints $::env(SDC), core_clk [get_property [get_clocks core_clk] period] ps"

set unclocked 0
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e20} {
        incr unclocked
    }
}
if {$unclocked} {
    error "grade: $unclocked registers have no rising clock edge"
}

# Set the reporting margin and the swap target
# The margin is raised to the target where it lies below, because the swap
# takes its cells from the ends reported.
set swap_target [expr {[info exists ::env(GRADE_SWAP_TARGET)] ? $::env(GRADE_SWAP_TARGET) : 0}]
set near [expr {[info exists ::env(GRADE_NEAR)] ? max($::env(GRADE_NEAR), $swap_target) : $swap_target}]

set summary [open $out.txt w]
proc fact {key args} {
    puts $::summary "$key\t[join $args \t]"
    flush $::summary
}
fact level $level
fact corner $corner
fact sdc $::env(SDC)
fact top_netlist $::env(TOP_NETLIST)
fact top_spef $::env(TOP_SPEF)
if {$level eq "flat"} {
    fact tile_netlist $::env(TILE_NETLIST)
    fact tile_spef $::env(TILE_SPEF)
} else {
    fact tile_view $::env(TILE_VIEWS)/sca_tile_$corner.lib
}
fact unannotated $unannotated $partial
fact near $near
fact swap_target $swap_target

# Name the clock pin of a register
proc clock_pin {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    set found [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
    return [expr {[llength $found] == 1 ? $found : ""}]
}

# Write every end below the reporting margin with its path
# Each end's worst path gives its start, clocks and the split of its data
# path into cell and wire delay. The clock arrivals are read only after every
# path is taken apart, because reading one starts a search that frees the
# paths found. A path from a port counts its input delay into the launch
# arrival. Setup ends are kept up to GRADE_NEAR ps of slack, so that the
# classes just short of failing show too, and hold ends below 0.
proc failing_ends {check file {details 1}} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set limit [expr {$check eq "setup" ? $::near : 0}]
    set rows {}
    set cells {}
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 10000000 \
            -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$slack >= $limit} {
            continue
        }
        if {$slack < 0} {
            incr failing
        }
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set launch_clock [get_property $path startpoint_clock]
        set capture_clock [get_property $path endpoint_clock]
        set launch_clock [expr {$launch_clock eq "NULL" || $launch_clock eq "" ? "-" : [get_name $launch_clock]}]
        set capture_clock [expr {$capture_clock eq "NULL" || $capture_clock eq "" ? "-" : [get_name $capture_clock]}]
        set cell 0.0
        set wire 0.0
        set first ""
        set on_path {}
        if {$details} {
            set previous ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {$previous eq ""} {
                    set first $arrival
                } elseif {[get_property $pin is_port] || [sta::pin_direction $pin] eq "output"} {
                    set cell [expr {$cell + $arrival - $previous}]
                    lappend on_path [get_full_name [get_cells -of_objects $pin]]
                } else {
                    set wire [expr {$wire + $arrival - $previous}]
                }
                set previous $arrival
            }
            if {![get_property $start is_port]} {
                lappend on_path [get_full_name [get_cells -of_objects $start]]
            }
        }
        lappend rows [list $slack [get_full_name $start] [get_full_name $end] $launch_clock $capture_clock \
            [$path is_path_delay] $cell $wire $first [clock_pin $start] [clock_pin $end]]
        if {$slack < $::swap_target} {
            lappend cells $on_path
        }
    }
    set table [open $file w]
    puts $table "slack\tstart\tend\tlaunch_clock\tcapture_clock\tpath_delay\tcell\twire\tlaunch_arrival\tcapture_arrival"
    foreach row $rows {
        lassign $row slack start end launch_clock capture_clock path_delay cell wire first start_clock end_clock
        set launch_arrival "-"
        set capture_arrival "-"
        if {$details && $start_clock ne ""} {
            set launch_arrival [get_property $start_clock arrival_max_rise]
            set cell [expr {$cell + $first - $launch_arrival}]
        } elseif {$details} {
            set launch_arrival $first
        }
        if {$end_clock ne ""} {
            set capture_arrival [get_property $end_clock [expr {$check eq "setup" ? "arrival_min_rise" : "arrival_max_rise"}]]
        }
        puts $table [join [list [format %.2f $slack] $start $end $launch_clock $capture_clock $path_delay \
            [format %.2f $cell] [format %.2f $wire] $launch_arrival $capture_arrival] \t]
    }
    close $table
    return [list $failing $cells]
}

# Report the worst slack, total and failing count of one check
proc check_totals {check label} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    set file $::out.${label}.tsv
    lassign [failing_ends $check $file [expr {$check eq "setup"}]] count cells
    fact ${label}_wns [format %.1f $worst]
    fact ${label}_tns [format %.1f $total]
    fact ${label}_failing $count
    set ::failing $count
    note [format "%s: worst %.1f ps, total %.1f ps, %d failing ends" $label $worst $total $count]
    return $cells
}

# Find the worst path and failing ends through the tile pins
set tile_inputs {}
set tile_outputs {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            lappend tile_inputs $pin
        } elseif {$direction eq "output"} {
            lappend tile_outputs $pin
        }
    }
}
proc crossings {check label} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    foreach {kind through} [list into_tiles $::tile_inputs out_of_tiles $::tile_outputs] {
        set worst ""
        set worst_start ""
        set worst_end ""
        foreach path [find_timing_paths -path_delay $delay -through $through -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_start [get_full_name [get_property $path startpoint]]
                set worst_end [get_full_name [get_property $path endpoint]]
            }
        }
        if {$worst eq ""} {
            error "grade: no $check path $kind"
        }
        set registers ""
        set registers_start ""
        set registers_end ""
        set failing 0
        foreach path [find_timing_paths -path_delay $delay -through $through -group_path_count 10000000 \
                -endpoint_path_count 1 -slack_max 1000] {
            set start [get_property $path startpoint]
            if {[get_property $start is_port] || [get_property [get_property $path endpoint] is_port]} {
                continue
            }
            set slack [get_property $path slack]
            if {$slack < 0} {
                incr failing
            }
            if {$registers eq "" || $slack < $registers} {
                set registers $slack
                set registers_start [get_full_name $start]
                set registers_end [get_full_name [get_property $path endpoint]]
            }
        }
        fact ${label}_${kind} [format %.1f $worst] $worst_start $worst_end
        fact ${label}_${kind}_registers [format %.1f $registers] $failing $registers_start $registers_end
        note [format "%s %s: worst %.1f ps, register to register %.1f ps with %d failing" $label $kind $worst $registers $failing]
    }
}

# Swap the cells of failing setup paths to their SLVT twins
# Only cells that drive a data path or launch it are swapped, never a clock
# tree cell or a capturing register. Each round times the design again and
# takes the cells of the paths still below GRADE_SWAP_TARGET ps of slack. In flat timing a tile cell is
# swapped in all eight copies, because the tile is one netlist.
proc twin {cell} {
    set master [get_property $cell ref_name]
    if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base]} {
        return ""
    }
    set found [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
    return [expr {[llength $found] ? [lindex $found 0] : ""}]
}
proc swap_cells {cells swaps_name} {
    upvar #0 $swaps_name swaps
    set count 0
    foreach name [lsort -unique [concat {*}$cells]] {
        if {[regexp {^g_tile\[\d\]\.u_tile/(.*)$} $name -> inner]} {
            if {$::level ne "flat" || [dict exists $swaps tile $inner]} {
                continue
            }
            set cell [get_cells [string map {[ \\[ ] \\]} $name]]
            set master [twin $cell]
            if {$master eq ""} {
                continue
            }
            dict set swaps tile $inner [list [get_property $cell ref_name] [get_name $master]]
            foreach tile $::tiles {
                replace_cell [get_cells [string map {[ \\[ ] \\]} "[get_full_name $tile]/$inner"]] $master
            }
            incr count
        } else {
            if {[dict exists $swaps top $name]} {
                continue
            }
            set cell [get_cells [string map {[ \\[ ] \\]} $name]]
            if {[get_property $cell ref_name] in {sca_tile fakeram_256x128}} {
                continue
            }
            set master [twin $cell]
            if {$master eq ""} {
                continue
            }
            dict set swaps top $name [list [get_property $cell ref_name] [get_name $master]]
            replace_cell $cell $master
            incr count
        }
    }
    return $count
}

# Apply a swap list written by the slow corner's session
proc apply_swaps {file} {
    set count 0
    set table [open $file]
    while {[gets $table line] >= 0} {
        lassign [split $line \t] owner name before after
        set master [get_lib_cells */$after]
        if {$owner eq "tile"} {
            foreach tile $::tiles {
                replace_cell [get_cells [string map {[ \\[ ] \\]} "[get_full_name $tile]/$name"]] $master
            }
        } else {
            replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $master
        }
        incr count
    }
    close $table
    return $count
}

# Measure the clock arrival at every register and at the port registers
# The port registers are found as the clock report finds them: one stage from
# every port but scan_en and the resets, with the scan ports kept apart.
proc clock_figures {} {
    set tile_names [lmap tile $::tiles {get_full_name $tile}]
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set found [get_property $pin clocks]
        if {![llength $found]} {
            continue
        }
        set name [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq "fakeram_256x128"} {
            set kind sram
        } elseif {[lindex [split $name /] 0] in $tile_names} {
            set kind tile
        } else {
            set kind top
        }
        dict set arrivals $name [list $kind [get_name [lindex $found 0]] [get_property $pin arrival_max_rise]]
    }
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
            set clock_pin [clock_pin $pin]
            if {$clock_pin eq ""} {
                error "grade: [get_full_name $pin] is on a port path but has no single clock pin"
            }
            dict set port_registers [get_full_name $clock_pin] $group 1
        }
    }
    set table [open $::out.clocks.tsv w]
    puts $table "pin\tlevel\tclock\tarrival\tport_group"
    dict for {name item} $arrivals {
        lassign $item kind clock arrival
        set groups [expr {[dict exists $port_registers $name] ? [join [dict keys [dict get $port_registers $name]] ,] : "-"}]
        puts $table [join [list $name $kind $clock [format %.2f $arrival] $groups] \t]
    }
    close $table
    note "[dict size $arrivals] register clock pins, [dict size $port_registers] on port paths"
}

# Time the released layout
set setup_cells [check_totals setup setup]
if {$level eq "flat"} {
    crossings setup setup
}
if {$corner ne "SS"} {
    check_totals hold hold
    if {$level eq "flat"} {
        crossings hold hold
    }
}
if {$level eq "flat" && [info exists ::env(GRADE_CLOCKS)]} {
    clock_figures
}

# Swap to SLVT and time again
if {[info exists ::env(GRADE_SWAP_ROUNDS)]} {
    set swaps {}
    for {set round 1} {$round <= $::env(GRADE_SWAP_ROUNDS)} {incr round} {
        set count [swap_cells $setup_cells swaps]
        fact swap_round_$round $count
        note "swap round $round: $count cells to SLVT"
        if {!$count} {
            break
        }
        set setup_cells [check_totals setup swap_setup]
        if {![llength $setup_cells]} {
            break
        }
    }
    set table [open $out.swaps.tsv w]
    foreach owner {top tile} {
        if {![dict exists $swaps $owner]} {
            continue
        }
        dict for {name masters} [dict get $swaps $owner] {
            puts $table [join [list $owner $name {*}$masters] \t]
        }
    }
    close $table
    set top_count [expr {[dict exists $swaps top] ? [dict size [dict get $swaps top]] : 0}]
    set tile_count [expr {[dict exists $swaps tile] ? [dict size [dict get $swaps tile]] : 0}]
    fact swapped $top_count $tile_count
    note "swapped $top_count top cells and $tile_count tile cells"
    if {$level eq "flat"} {
        crossings setup swap_setup
    }
}
if {[info exists ::env(GRADE_SWAP_FILE)]} {
    if {![file exists $::env(GRADE_SWAP_FILE)]} {
        error "grade: no swap list $::env(GRADE_SWAP_FILE)"
    }
    set count [apply_swaps $::env(GRADE_SWAP_FILE)]
    fact swap_file $::env(GRADE_SWAP_FILE) $count
    note "$count swaps of $::env(GRADE_SWAP_FILE) applied"
    check_totals setup swap_setup
    if {$corner ne "SS"} {
        check_totals hold swap_hold
    }
}

fact done 1
close $summary
note "done"
