# Grade pass, routed timing

set level $::env(GRADE_LEVEL)
set corner $::env(CORNER)
set mode $::env(SCA_MODE)
set out $::env(GRADE_OUT)
set run [file tail $out]
source flow/common/read_design.tcl
source $::env(GRADE_DIR)/paths.tcl
set ideal_clocks 0
open_facts

# Read one corner's cells and the routed netlists
# The top alone takes the tile's timing view, flat timing the tile's netlist.
suppress_msg 1212
set libraries $::env(LIB_$corner)
if {$level ne "tile"} {
    lappend libraries $::env(TOP_SRAM_LIB)
}
if {$level eq "top"} {
    lappend libraries $::env(TILE_VIEWS)/sca_tile_$corner.lib
}
foreach library $libraries {
    if {![file exists $library]} {
        error "grade: no library $library"
    }
    read_liberty $library
}
if {$level ne "top"} {
    read_verilog $::env(TILE_NETLIST)
}
if {$level ne "tile"} {
    read_verilog $::env(TOP_NETLIST)
}
link_design [expr {$level eq "tile" ? "sca_tile" : "sca_top"}]
set tiles {}
if {$level ne "tile"} {
    set tiles [get_cells -filter "ref_name == sca_tile" *]
    if {[llength $tiles] != 8} {
        error "grade: [llength $tiles] tile copies found, 8 expected"
    }
}
fact level $level
fact corner $corner
fact mode $mode
fact sdc $::env(SDC)
if {$level ne "top"} {
    fact tile_netlist $::env(TILE_NETLIST)
    fact tile_spef $::env(TILE_SPEF)
}
if {$level ne "tile"} {
    fact top_netlist $::env(TOP_NETLIST)
    fact top_spef $::env(TOP_SPEF)
}
if {$level eq "top"} {
    fact tile_view $::env(TILE_VIEWS)/sca_tile_$corner.lib
}

# Read the wires of each level
proc read_wires {} {
    if {$::level eq "tile"} {
        read_spef $::env(TILE_SPEF)
        return
    }
    read_spef $::env(TOP_SPEF)
    if {$::level eq "flat"} {
        foreach tile $::tiles {
            read_spef -path [string map {[ \\[ ] \\]} [get_full_name $tile]] $::env(TILE_SPEF)
        }
    }
}
read_wires

# Count drivers without wires
# Sum outputs of full adders that nothing reads carry no wire. A loaded driver
# without wires stops the tile's sessions, as in the tile study.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "grade: no parasitic annotation summary"
}
set loaded_gaps {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded_gaps $name
    }
}
fact unannotated $unannotated $partial [llength $loaded_gaps] {*}[lrange $loaded_gaps 0 4]
note "$level read at $corner, $unannotated drivers without wires ([llength $loaded_gaps] loaded), $partial with part of their wires"
if {$level eq "tile" && ($partial || [llength $loaded_gaps])} {
    error "grade: $partial partially annotated drivers, [llength $loaded_gaps] loaded drivers without wires"
}

# Constrain as sign-off does
# The tile's SDC asks for clock arrivals before its loads are set, so its
# wires are read again after it, as in the tile study.
set ::clock_tree_built 1
if {$level eq "tile"} {
    set_operating_conditions -analysis_type on_chip_variation
    read_constraints $::env(SDC)
} else {
    read_sdc $::env(SDC)
}
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {$level eq "tile"} {
    read_wires
}
foreach name [array names ::clock_arrival::chosen] {
    lassign [split $name ,] clock pin
    fact reference_$clock $pin
}
note "mode $mode, constraints $::env(SDC), core_clk [get_property [get_clocks core_clk] period] ps"

# Hold the scan flops in shift rather than the scan_en port
# The timer passes no clock edge through a clock gate whose test enable is
# held at 1. The case goes on the scan flops' SE pins instead, and the paths
# from scan_en are cut, because the port stays at 1 through the shift.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
    set_case_analysis 1 $scan_enables
    set_false_path -from [get_ports scan_en]
    note "case analysis on [llength $scan_enables] scan flop enables"
}
check_clocked

# List the ends of each check
set setup_limit [expr {$corner eq "SS" && $mode eq "func" ? $::env(GRADE_NEAR) : 0}]
set hold_limit [expr {$corner eq "FF" && $mode eq "func" ? $::env(GRADE_HOLD_NEAR) : 0}]
check_totals setup $setup_limit
check_totals hold $hold_limit

# Measure every port's worst path
# A port under case analysis keeps a slack property without any path, so the
# paths themselves are asked for.
if {$level eq "tile" && $mode eq "func" && $corner eq "SS"} {
    set ports [open $out.ports.tsv w]
    puts $ports "direction\tport\tslack"
    foreach {direction list} [list input [all_inputs -no_clocks] output [all_outputs]] {
        foreach port $list {
            set side [expr {$direction eq "input" ? "-from" : "-to"}]
            set slack none
            foreach path [find_timing_paths $side $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
                set slack [format %.2f [get_property $path slack]]
            }
            puts $ports "$direction\t[get_full_name $port]\t$slack"
        }
    }
    close $ports
    note "port slacks in $out.ports.tsv"
}

# Find the worst path and failing ends through the tile pins
# Through the pins counts every path through a tile pin. Register to register
# leaves out the paths that start or end at a top port.
proc crossings {check} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set inputs {}
    set outputs {}
    foreach tile $::tiles {
        foreach pin [get_pins -of_objects $tile] {
            set direction [get_property $pin direction]
            if {$direction eq "input"} {
                lappend inputs $pin
            } elseif {$direction eq "output"} {
                lappend outputs $pin
            }
        }
    }
    foreach {kind through} [list into_tiles $inputs out_of_tiles $outputs] {
        set worst ""
        foreach path [find_timing_paths -path_delay $delay -through $through -group_path_count 1 -endpoint_path_count 1] {
            set worst [get_property $path slack]
            set worst_start [get_full_name [get_property $path startpoint]]
            set worst_end [get_full_name [get_property $path endpoint]]
        }
        if {$worst eq ""} {
            error "grade: no $check path $kind"
        }
        set registers ""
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
        fact ${check}_${kind} [format %.2f $worst] $worst_start $worst_end
        fact ${check}_${kind}_registers [format %.2f $registers] $failing $registers_start $registers_end
        note [format "%s %s: worst %.1f ps, register to register %.1f ps with %d failing" $check $kind $worst $registers $failing]
    }
}
if {$level eq "flat"} {
    crossings [expr {$corner eq "SS" ? "setup" : "hold"}]
}

# Find the registers on port paths
# The tile takes them from the timed port paths, as the tile study does. The
# top takes the registers that each port reaches in one stage, as the clock
# report does, without scan_en and the resets, and with the scan ports apart.
set port_registers {}
if {$level eq "tile"} {
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} {
            dict set port_registers [get_full_name [clock_pin $pin]] input 1
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path startpoint]
        if {![get_property $pin is_port]} {
            dict set port_registers [get_full_name [clock_pin $pin]] output 1
        }
    }
} else {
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
            set found [clock_pin $pin]
            if {$found eq ""} {
                error "grade: [get_full_name $pin] is on a port path but has no single clock pin"
            }
            dict set port_registers [get_full_name $found] $group 1
        }
    }
}
note "[dict size $port_registers] registers on port paths"

# Write the clock arrival at every register
set tile_names [lmap tile $tiles {get_full_name $tile}]
set table [open $out.clocks.tsv w]
puts $table "pin\tkind\tclock\tearly\tlate\tport_group"
set count 0
foreach pin [all_registers -clock_pins] {
    set found [get_property $pin clocks]
    if {![llength $found]} {
        continue
    }
    set name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "fakeram_256x128"} {
        set kind sram
    } elseif {$master eq "sca_tile"} {
        set kind tile_view
    } elseif {[lindex [split $name /] 0] in $tile_names} {
        set kind tile
    } else {
        set kind [expr {$level eq "tile" ? "tile" : "top"}]
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set groups [expr {[dict exists $port_registers $name] ? [join [dict keys [dict get $port_registers $name]] ,] : "-"}]
    puts $table [join [list $name $kind [get_name [lindex $found 0]] [format %.2f $early] [format %.2f $late] $groups] \t]
    incr count
}
close $table
note "clock arrivals of $count register clock pins in $out.clocks.tsv"

# Report each clock's latency and skew as the timer takes them
# The timer's skew is the latest late arrival less the earliest early one, so
# it holds the derates. Its reports go to a file by redirection, because its
# output capture does not see them.
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_clock_latency -clock $clock -digits 2 > $out.latency_$name.txt
    set file [open $out.latency_$name.txt]
    set text [read $file]
    close $file
    if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n\s*(-?[\d.]+) skew} $text -> low high skew]} {
        error "grade: no latency of $name in $out.latency_$name.txt"
    }
    fact latency_$name $low $high $skew
    note "$name latency $low to $high ps, skew $skew ps"
}
close_facts
