# Hold buffers by hop and mode

source flow/common/read_design.tcl
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "FF"}]
read_libraries $::env(LIB_$corner)
read_liberty [file dirname $::env(TOP_TILE_LIB)]/sca_tile_$corner.lib
read_liberty $::env(TOP_SRAM_LIB)
read_lef $::env(TOP_TILE_LEF)
read_lef $::env(TOP_SRAM_LEF)
read_db $::env(RESULTS)/$::env(HOLD_STAGE).odb
set block [ord::get_db_block]

# Time at the corner on the stage's wires, with scan_en free as hold repair has it
if {[file exists $::env(RESULTS)/$::env(HOLD_STAGE).spef]} {
    read_spef $::env(RESULTS)/$::env(HOLD_STAGE).spef
} else {
    source $::env(RC_TCL)
    set_wire_rc -clock -layer $::env(TOP_CLOCK_WIRE_LAYER)
    estimate_parasitics -global_routing
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Read which repair made each hold buffer
# Each stage's hold repair lists the buffers that it inserted, by mode.
set mode_of [dict create]
foreach file [lsort [glob -nocomplain $::env(RESULTS)/hold_modes_*.txt]] {
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        lassign $line name mode stage call
        dict set mode_of $name "$stage:$mode:$call"
    }
    close $stream
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Find the clock gate and the tap behind a clock pin
proc clock_source {iterm} {
    set net [$iterm getNet]
    set gate ""
    set tap ""
    set path {}
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set name [$net getName]
        if {$tap eq "" && [regexp {^(core_tap_\d+|fab_tap)_net$} $name -> found]} {
            set tap $found
        }
        if {[llength [$net getBTerms]]} {
            if {$tap eq ""} {
                set tap [[lindex [$net getBTerms] 0] getName]
            }
            break
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        lappend path [$driver getName]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq ""} {
                set gate [$driver getName]
            }
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    return [list $gate $tap $path]
}

# Follow a hold buffer's output through buffers to its end pins
proc end_pins {inst} {
    set ends {}
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set load [$term getInst]
        if {[is_buffer $load]} {
            lappend ends {*}[end_pins $load]
        } else {
            lappend ends $term
        }
    }
    foreach bterm [$net getBTerms] {
        lappend ends $bterm
    }
    return $ends
}

# Follow a hold buffer's input back through buffers to the driver
proc start_pin {inst} {
    for {set depth 0} {$depth < 256} {incr depth} {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return [list none ""]
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return [list pin $driver]
        }
    }
    return [list none ""]
}

proc pin_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Name the hop that a hold buffer sits on
proc hop_class {start end} {
    lassign $start kind driver
    if {[string match *dbBTerm* $end]} {
        return output_port
    }
    set load [$end getInst]
    set load_master [[$load getMaster] getName]
    set pin [[$end getMTerm] getName]
    if {$load_master eq "sca_tile"} {
        return [expr {[string match scan_in* $pin] ? "tile_scan_port" : "tile_data_pin"}]
    }
    if {$kind eq "pin" && [[[$driver getInst] getMaster] getName] eq "sca_tile"} {
        set from [[$driver getMTerm] getName]
        if {[string match scan_out* $from]} {
            return tile_scan_port
        }
    }
    if {[string match fakeram* $load_master]} {
        return sram_input
    }
    if {[string match ICG* $load_master]} {
        return gate_enable
    }
    if {![string match SDF* $load_master]} {
        return other
    }
    if {$pin ne "SI"} {
        if {$pin ne "D"} {
            return other
        }
        if {$kind eq "port"} {
            return d_from_port
        }
        if {$kind ne "pin"} {
            return other
        }
        set source [[[$driver getInst] getMaster] getName]
        if {$source eq "sca_tile"} {
            return d_from_tile
        }
        if {[string match fakeram* $source]} {
            return d_from_sram
        }
        return [expr {[string match SDF* $source] ? "d_from_register" : "d_from_logic"}]
    }
    if {$kind ne "pin" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
        return scan_from_port_or_logic
    }
    lassign [clock_source [[$driver getInst] findITerm CLK]] launch_gate launch_tap
    lassign [clock_source [$load findITerm CLK]] capture_gate capture_tap
    if {$launch_gate ne "" && $launch_gate eq $capture_gate} {
        return within_gate
    }
    if {$launch_gate eq "" && $capture_gate ne ""} {
        return into_gate
    }
    if {$launch_gate ne "" && $capture_gate eq ""} {
        return out_of_gate
    }
    if {$launch_gate ne ""} {
        return between_gates
    }
    if {$launch_tap ne $capture_tap} {
        return between_taps
    }
    return free_same_tap
}

# Classify every hold buffer
set counts [dict create]
set samples [dict create]
set endpoints [dict create]
set total 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold\d+$} $name]} {
        continue
    }
    incr total
    set start [start_pin $inst]
    set classes {}
    set first_end ""
    foreach end [end_pins $inst] {
        set class [hop_class $start $end]
        if {$class ni $classes} {
            lappend classes $class
        }
        if {$first_end eq "" && ![string match *dbBTerm* $end]} {
            set first_end $end
        }
    }
    set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
    set mode [expr {[dict exists $mode_of $name] ? [dict get $mode_of $name] : "unlisted"}]
    dict incr counts "$class|$mode"
    foreach end [end_pins $inst] {
        if {![string match *dbBTerm* $end]} {
            dict set endpoints $class [pin_name $end] 1
        }
    }
    if {$first_end ne "" && (![dict exists $samples $class] || [llength [dict get $samples $class]] < 40)} {
        set pin [pin_name $first_end]
        if {![dict exists $samples $class] || $pin ni [dict get $samples $class]} {
            dict lappend samples $class $pin
        }
    }
}

# Write the counts
set out [open $::env(HOLD_OUT) w]
puts $out "stage $::env(HOLD_STAGE) hold_buffers $total"
puts $out [format "%-26s %-22s %6s" class mode count]
foreach key [lsort [dict keys $counts]] {
    lassign [split $key |] class mode
    puts $out [format "%-26s %-22s %6d" $class $mode [dict get $counts $key]]
}
flow_note "$total hold buffers classified"

# Time one end's worst hold path, with and without its hold buffers' cell delays
proc hold_path {pin} {
    set path [lindex [find_timing_paths -path_delay min -to [get_pins -quiet $pin]] 0]
    if {$path eq ""} {
        return {}
    }
    set slack [get_property $path slack]
    set buffer_delay 0.0
    set buffers 0
    set previous 0.0
    foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        if {[regexp {^hold\d+/Y$} [get_full_name [get_property $point pin]]]} {
            set buffer_delay [expr {$buffer_delay + $arrival - $previous}]
            incr buffers
        }
        set previous $arrival
    }
    return [list $path $slack $buffers $buffer_delay]
}

# Sum up every end of each class
set ends_file [open $::env(HOLD_OUT).ends w]
puts $out "\nends at $corner: class ends buffers_on_paths mean_slack_ps min_slack_ps mean_slack_without_ps ends_met_without ends_met_without_15ps"
dict for {class pins} $endpoints {
    set count 0
    set on_paths 0
    set slack_sum 0.0
    set slack_min 1e9
    set without_sum 0.0
    set met 0
    set met_margin 0
    foreach pin [dict keys $pins] {
        set timed [hold_path $pin]
        if {$timed eq ""} {
            continue
        }
        lassign $timed path slack buffers buffer_delay
        set without [expr {$slack - $buffer_delay}]
        puts $ends_file [format "%s %s %.1f %d %.1f %.1f" $class $pin $slack $buffers $buffer_delay $without]
        incr count
        incr on_paths $buffers
        set slack_sum [expr {$slack_sum + $slack}]
        set slack_min [expr {min($slack_min, $slack)}]
        set without_sum [expr {$without_sum + $without}]
        if {$without >= 0} {
            incr met
        }
        if {$without >= 15} {
            incr met_margin
        }
    }
    if {$count} {
        puts $out [format "%-26s %6d %6d %8.1f %8.1f %8.1f %6d %6d" $class $count $on_paths [expr {$slack_sum / $count}] \
            $slack_min [expr {$without_sum / $count}] $met $met_margin]
    }
}

close $ends_file

# Time sample hops
# The slack without the buffers takes out the hold buffers' own cell delays,
# and leaves the wire as routed. The clock paths part at the last cell that
# both pass, and the derate's share is 5% of each side's delay after it.
puts $out "\nsamples at $corner: class endpoint startpoint slack_ps buffers buffer_delay_ps slack_without_ps launch_ps capture_ps split common_ps launch_after_ps capture_after_ps derate_ps"
dict for {class pins} $samples {
    foreach pin [lrange $pins 0 7] {
        set timed [hold_path $pin]
        if {$timed eq ""} {
            continue
        }
        lassign $timed path slack buffers buffer_delay
        set start_pin [get_property $path startpoint]
        set launch [get_property $start_pin arrival_min_rise]
        set capture_pin [get_property $path endpoint_clock_pin]
        set capture [get_property $capture_pin arrival_max_rise]
        set launch_path {}
        set capture_path {}
        set start_inst [$block findInst [get_full_name [get_property $start_pin instance]]]
        if {$start_inst ne "NULL" && [$start_inst findITerm CLK] ne "NULL"} {
            lassign [clock_source [$start_inst findITerm CLK]] - - launch_path
        }
        set capture_term [$block findInst [get_full_name [get_property $capture_pin instance]]]
        if {$capture_term ne "NULL"} {
            set clock_term [$capture_term findITerm [get_name [get_property $capture_pin liberty_port]]]
            lassign [clock_source $clock_term] - - capture_path
        }
        set split ""
        foreach cell [lreverse $launch_path] other [lreverse $capture_path] {
            if {$cell ne $other} {
                break
            }
            set split $cell
        }
        set common 0.0
        if {$split ne ""} {
            set split_out [lindex [get_pins -of_objects [get_cells $split] -filter "direction == output"] 0]
            set common [get_property $split_out arrival_min_rise]
            set common_max [get_property $split_out arrival_max_rise]
        } else {
            set common_max 0.0
        }
        set launch_after [expr {$launch - $common}]
        set capture_after [expr {$capture - $common_max}]
        set derate [expr {$launch_after * 0.05 / 0.95 + $capture_after * 0.05 / 1.05}]
        puts $out [format "%-22s %-60s %-60s %7.1f %2d %6.1f %7.1f %6.1f %6.1f %-28s %6.1f %6.1f %6.1f %5.1f" \
            $class $pin [get_full_name $start_pin] $slack $buffers $buffer_delay [expr {$slack - $buffer_delay}] $launch $capture $split \
            $common $launch_after $capture_after $derate]
    }
}
close $out
flow_note "classes in $::env(HOLD_OUT)"
