# Grade study, reading and shared steps

source flow/common/read_design.tcl

# Read the cells, the routed netlist and sign-off's wires
# The tap cells have no Liberty view and stay black boxes.
suppress_msg 1212
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
link_design $::env(TILE_TOP)
flow_note "linked $::env(TILE_TOP) from $::env(TILE_NETLIST)"
read_spef $::env(TILE_SPEF)

# Time the routed tree as sign-off does
# The SDC asks for arrivals before its loads are set, so the wires are read
# again after it, as sign-off reads them.
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TILE_SPEF)
flow_note "mode $::env(SCA_MODE), constraints $::env(SDC), wires $::env(TILE_SPEF)"

# Refuse drivers without wires
# Sum outputs of full adders that nothing reads carry no wire, and only those
# are let through.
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
if {$partial || [llength $loaded_gaps]} {
    error "grade: $partial partially annotated drivers, [llength $loaded_gaps] loaded drivers without wires [lrange $loaded_gaps 0 4]"
}
flow_note "$unannotated unloaded drivers without wires, every loaded driver annotated"

set study_out $::env(STUDY_OUT)
file mkdir $study_out

# Name the path class of an end
proc path_class {start end} {
    set start_port [expr {[string first / $start] < 0}]
    set end_port [expr {[string first / $end] < 0}]
    if {$start_port} { return "input port to register" }
    if {$end_port} { return "register to output port" }
    if {[string match */SI $end]} { return "scan chain link" }
    set name [string range $end 0 [expr {[string last / $end] - 1}]]
    switch -regexp -- $name {
        {^u_drain\.read_} { return "drain read, sum select" }
        {^u_drain\.s1_} { return "drain s1, magnitude and leading zeros" }
        {^u_drain\.s2_} { return "drain s2, normalize and scale select" }
        {^u_drain\.s3_} { return "drain s3, FP32 scale multiply" }
        {^u_drain\.s4_} { return "drain s4, product sum and FP32 round" }
        {^u_drain\.(result|overflow_seen)} { return "drain out, E4M3 round and pack" }
        {^u_drain\.} { return "drain sequencer" }
        {^g_pe\[\d+\]\.u_pe\.(u_w_head|u_a_head|finished|step|match|w_removed)} { return "PE compare and advance" }
        {^g_pe\[\d+\]\.u_pe\.u_clkgate} { return "PE clock enable" }
        {^g_pe\[\d+\]\.u_pe\.(u_product|sum|clear_sum|nan_flag|overflow_flag)} { return "PE product and accumulator" }
        {^u_abuf\.} { return "activation buffer" }
        {^g_pe\[\d+\]\.u_pe\.w_} { return "other, PE weight buffer" }
    }
    return "other, tile registers"
}

# Take what is needed from each path end at once
# A later query starts a search that frees the paths found, so every figure
# is copied out before any other timing query.
proc path_records {path_ends} {
    set records {}
    foreach path_end $path_ends {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set points {}
        foreach point [get_property $path_end points] {
            set pin [$point pin]
            set instance ""
            if {![get_property $pin is_port]} {
                set instance [get_full_name [get_cells -of_objects $pin]]
            }
            lappend points [list $instance [sta::time_sta_ui [$point arrival]]]
        }
        lappend records [dict create slack [sta::time_sta_ui [$path_end slack]] start $start end $end \
            class [path_class $start $end] points $points \
            required [sta::time_sta_ui [$path_end data_required_time]] \
            margin [sta::time_sta_ui [$path_end margin]] \
            capture_clock [sta::time_sta_ui [[$path_end target_clk_path] arrival]]]
    }
    return $records
}

proc failing_records {delay} {
    set found [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 0 -sort_by_slack]
    set records {}
    foreach record [path_records $found] {
        if {[dict get $record slack] < 0} {
            lappend records $record
        }
    }
    return $records
}

# Write the worst slack, total and classes of one check
# The total of the failing ends must equal the timer's own TNS.
proc write_check {file label delay records} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    set total 0.0
    set classes {}
    set counts {}
    foreach record $records {
        set total [expr {$total + [dict get $record slack]}]
        set class [dict get $record class]
        dict incr counts $class
        if {![dict exists $classes $class] || [dict get $record slack] < [dict get $classes $class]} {
            dict set classes $class [dict get $record slack]
        }
    }
    if {abs($total - $tns) > 0.5} {
        error "grade: $label failing ends add to [format %.1f $total] ps, the timer's TNS is [format %.1f $tns] ps"
    }
    puts $file [format "%s wns_ps %.2f" $label $wns]
    puts $file [format "%s tns_ps %.2f" $label $tns]
    puts $file [format "%s failing %d" $label [llength $records]]
    dict for {class worst} $classes {
        puts $file [format "%s class\t%s\t%d\t%.2f" $label $class [dict get $counts $class] $worst]
    }
    flush $file
    flow_note [format "%s: WNS %.2f ps, TNS %.1f ps, %d failing ends" $label $wns $tns [llength $records]]
}

proc write_ends {path records} {
    set file [open $path w]
    puts $file "slack_ps\tclass\tstart\tend"
    foreach record $records {
        puts $file [format "%.2f\t%s\t%s\t%s" [dict get $record slack] [dict get $record class] \
            [dict get $record start] [dict get $record end]]
    }
    close $file
}

# Find the SLVT twin of a cell, or nothing
proc slvt_twin {cell_name} {
    if {![regsub {_ASAP7_75t_(L|R)$} $cell_name {_ASAP7_75t_SL} twin]} {
        return ""
    }
    set found [get_lib_cells -quiet */$twin]
    if {![llength $found]} {
        return ""
    }
    return [lindex $found 0]
}

# Swap a list of instances to SLVT and log each swap
proc swap_to_slvt {step instances log} {
    set swapped 0
    set already 0
    set missing {}
    foreach name $instances {
        set instance [get_cells $name]
        set cell_name [get_property $instance ref_name]
        if {[string match *_ASAP7_75t_SL $cell_name]} {
            incr already
            continue
        }
        set twin [slvt_twin $cell_name]
        if {$twin eq ""} {
            lappend missing $cell_name
            continue
        }
        replace_cell $instance $twin
        puts $log "$step\t$name\t$cell_name\t[get_name $twin]"
        incr swapped
    }
    flush $log
    set note "step $step: $swapped cells swapped, $already already SLVT, [llength $missing] without an SLVT twin"
    if {[llength $missing]} {
        append note " ([join [lsort -unique $missing] {, }])"
    }
    flow_note $note
    return [list $swapped $already [llength $missing]]
}

# Write the clock arrival at every flop clock pin
# The insertion delay is taken midway between the early and late arrival of
# the rising edge, as sign-off's helper takes it to place the port budgets.
proc write_clock_arrivals {path} {
    set file [open $path w]
    puts $file "pin\tearly_ps\tlate_ps\tinsertion_ps"
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $late] || abs($late) > 1e20} {
            error "grade: no rising clock edge at [get_full_name $pin]"
        }
        puts $file [format "%s\t%.2f\t%.2f\t%.2f" [get_full_name $pin] $early $late [expr {($early + $late) / 2}]]
        incr count
    }
    close $file
    flow_note "clock arrivals of $count flops in $path"
}

# Split a path into clock, cell and wire time
# Each point's delay is the step in arrival from the point before, a cell arc
# within one instance and a wire between two. A port path counts from the
# reference register of the port budgets.
proc path_fields {record period uncertainty} {
    set points [dict get $record points]
    set start [dict get $record start]
    if {[string first / $start] >= 0} {
        set clock_pin [get_pins -of_objects [get_cells -of_objects [get_pins $start]] -filter "is_clock == 1"]
        set launch [get_property $clock_pin arrival_max_rise]
        set cell [expr {[lindex $points 0 1] - $launch}]
    } else {
        set launch [get_property [lindex [array get ::clock_arrival::chosen] 1] arrival_max_rise]
        set cell 0.0
    }
    set wire 0.0
    set depth {}
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points $index-1] before_instance before_time
        lassign [lindex $points $index] instance time
        if {$instance eq $before_instance && $instance ne ""} {
            set cell [expr {$cell + $time - $before_time}]
            dict set depth $instance 1
        } else {
            set wire [expr {$wire + $time - $before_time}]
        }
    }
    set capture [dict get $record capture_clock]
    set crpr [expr {[dict get $record required] - ($period + $capture - $uncertainty - [dict get $record margin]) + 0.0}]
    if {abs($crpr) < 0.005} {
        set crpr 0.0
    }
    return [list [format %.2f [dict get $record slack]] $start [dict get $record end] [dict size $depth] \
        [format %.2f $cell] [format %.2f $wire] [format %.2f $launch] [format %.2f $capture] [format %.2f $crpr] \
        [format %.2f [dict get $record margin]]]
}
