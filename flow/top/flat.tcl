# Flat timing of the top with its tiles

set corner $::env(CORNER)
set mode $::env(SCA_MODE)
set run ${mode}_$corner
set report_file $::env(FLAT_DIR)/$run.rpt
set summary_file $::env(FLAT_DIR)/$run.txt
file delete $summary_file

# Read one corner's cells and both levels' final netlists
# Each tile copy takes the tile's own cells and wires in place of its timing
# view, so that paths run through the tile's registers and clock tree.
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
    error "flat: [llength $tiles] tile copies found, 8 expected"
}
foreach tile $tiles {
    read_spef -path [string map {[ \\[ ] \\]} [get_full_name $tile]] $::env(TILE_SPEF)
}
puts "flat: [llength $tiles] tile copies read with the tile's wires"

# Refuse nets without wires
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat: no parasitic annotation summary"
}
puts "flat: $unannotated drivers without wires, $partial with part of their wires"
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set listing [open $::env(FLAT_DIR)/${run}_unannotated.txt w]
puts $listing $annotation
close $listing

# Time the routed trees
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "flat: constraints read"

# Hold the scan flops in shift rather than the scan_en port
# The timer passes no clock edge through a clock gate whose test enable is held
# at 1, which would leave every gated register untimed in shift. The case goes
# on the scan flops' SE pins instead, and the gates stay open to the timer.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
    set scan_enables [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    set_case_analysis 1 $scan_enables
    puts "flat: case analysis on [llength $scan_enables] scan flop enables"
}

# Refuse registers without a rising clock edge
# A register behind a gate that the timer holds shut still lists its clock but
# has no rising arrival, so the arrival is what counts.
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e20} {
        lappend unclocked [get_full_name $pin]
    }
}
puts "flat: [llength [all_registers -clock_pins]] register clock pins, [llength $unclocked] without a rising clock edge"
if {[llength $unclocked]} {
    foreach name [lrange $unclocked 0 19] {
        puts "flat: no rising clock edge at $name"
    }
    error "flat: [llength $unclocked] registers have no rising clock edge in $mode"
}

# Gather the tile pins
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

puts "flat: [llength $tile_inputs] tile inputs and [llength $tile_outputs] outputs"

# Report the worst paths of each kind
# Paths into a tile pass one of its inputs and paths out of a tile one of its
# outputs. Paths inside a tile are the worst whose start and end lie in the same
# copy, among the worst 2000 ends of each group. The timer's reports go to the
# report file by redirection, because its output capture does not see the
# script's variables.
file delete $report_file
set summary [open $summary_file w]
puts $summary "# Flat timing, mode $mode, corner $corner, slack in ps"
set worst_all 1e9
foreach {check delay} {setup max hold min} {
    foreach {kind through} [list all {} into_tiles $tile_inputs out_of_tiles $tile_outputs] {
        puts "flat: finding the worst $check path, $kind"
        set options [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $through]} {
            lappend options -through $through
        }
        set slack ""
        foreach path [find_timing_paths {*}$options] {
            set value [get_property $path slack]
            if {$slack eq "" || $value < $slack} {
                set slack $value
            }
        }
        if {$slack eq ""} {
            error "flat: no $check path of kind $kind"
        }
        puts $summary [format "%s_%s %.1f" $check $kind $slack]
        flush $summary
        set worst_all [expr {min($worst_all, $slack)}]
        report_checks {*}$options -format full_clock_expanded -digits 1 >> $report_file
    }

    # Find the worst path inside a tile
    set inside ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        if {[regexp {^(g_tile\[\d\]\.u_tile)/} [get_full_name $start] -> start_tile]
            && [regexp {^(g_tile\[\d\]\.u_tile)/} [get_full_name $end] -> end_tile] && $start_tile eq $end_tile} {
            set inside $path
            break
        }
    }
    if {$inside eq ""} {
        puts $summary "${check}_inside_tiles none among the worst 2000 ends"
    } else {
        puts $summary [format "%s_inside_tiles %.1f" $check [get_property $inside slack]]
        puts "flat: reporting the worst $check path inside a tile"
        report_checks -path_delay $delay -from $start -to $end -format full_clock_expanded -digits 1 >> $report_file
    }
    flush $summary
}

# Measure the clocks at the registers on the tile pins
# Each of the worst 2000 setup paths into and out of the tiles gives its launch
# and capture registers. Insertion delay is the late clock arrival at a
# register's clock pin, and skew is the capture arrival less the launch arrival.
# The registers are gathered before any arrival is read, because reading one
# starts a search that frees the paths found.
foreach {kind through} [list into_tiles $tile_inputs out_of_tiles $tile_outputs] {
    puts "flat: measuring the clocks on paths $kind"
    set ends {}
    foreach path [find_timing_paths -path_delay max -through $through -group_path_count 2000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        if {![get_property $start is_port] && ![get_property $end is_port]} {
            lappend ends [list $start $end]
        }
    }
    set launch {}
    set capture {}
    set skews {}
    foreach pair $ends {
        lassign $pair start end
        set start_clock [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock == 1"]
        set end_clock [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_clock == 1"]
        if {[llength $start_clock] != 1 || [llength $end_clock] != 1} {
            continue
        }
        set launch_arrival [get_property $start_clock arrival_max_rise]
        set capture_arrival [get_property $end_clock arrival_max_rise]
        lappend launch $launch_arrival
        lappend capture $capture_arrival
        lappend skews [expr {$capture_arrival - $launch_arrival}]
    }
    if {![llength $skews]} {
        error "flat: no register pairs on paths $kind"
    }
    set mean [expr {([tcl::mathop::+ {*}$launch]) / [llength $launch]}]
    puts $summary [format "insertion_launch_%s %.1f to %.1f, mean %.1f" $kind \
        [tcl::mathfunc::min {*}$launch] [tcl::mathfunc::max {*}$launch] $mean]
    set mean [expr {([tcl::mathop::+ {*}$capture]) / [llength $capture]}]
    puts $summary [format "insertion_capture_%s %.1f to %.1f, mean %.1f" $kind \
        [tcl::mathfunc::min {*}$capture] [tcl::mathfunc::max {*}$capture] $mean]
    puts $summary [format "skew_%s %.1f to %.1f over %d register pairs" $kind \
        [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] [llength $skews]]
}
close $summary
puts [exec cat $summary_file]

if {$worst_all < 0} {
    error "flat: $run misses by [format %.1f [expr {-$worst_all}]] ps"
}
puts "flat: $run done, worst slack [format %.1f $worst_all] ps"
