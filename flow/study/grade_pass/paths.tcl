# Grade pass, path records

proc note {text} {
    puts "grade: $::run: $text"
    flush stdout
}

# Refuse registers without a rising clock edge
proc check_clocked {} {
    set unclocked 0
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
            incr unclocked
        }
    }
    if {$unclocked} {
        error "grade: $unclocked registers have no rising clock edge"
    }
}

proc clock_pin {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    set found [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
    return [expr {[llength $found] == 1 ? $found : ""}]
}

proc clock_name {clock} {
    return [expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}]
}

# Write every end below a slack limit with its worst path
# Each point's delay is the step in arrival from the point before it. A step
# into an output pin or a port is cell delay and any other step is wire delay,
# so the load of a wire counts with its driver. The path starts at the launch
# flop's output, whose clock to output time goes to the cells, and depth counts
# the cells after the launch flop that the path leaves through an output. The clock
# arrivals are read only after every path is taken apart, because reading one
# starts a search that frees the paths found. Setup launches late and captures
# early, hold the other way round. With ideal clocks every register sees its
# edge at 0, and the pin property is not read.
proc write_ends {check limit file} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set rows {}
    foreach path [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 10000000 \
            -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$slack >= $limit} {
            continue
        }
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set cell 0.0
        set wire 0.0
        set first ""
        set previous ""
        set depth 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous eq ""} {
                set first $arrival
            } elseif {[get_property $pin is_port] || [sta::pin_direction $pin] eq "output"} {
                set cell [expr {$cell + $arrival - $previous}]
                if {![get_property $pin is_port]} {
                    incr depth
                }
            } else {
                set wire [expr {$wire + $arrival - $previous}]
            }
            set previous $arrival
        }
        lappend rows [list $slack [get_full_name $start] [get_full_name $end] \
            [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
            $cell $wire $depth $first [clock_pin $start] [clock_pin $end]]
    }
    set table [open $file w]
    puts $table "slack\tstart\tend\tlaunch_clock\tcapture_clock\tcell\twire\tdepth\tlaunch_arrival\tcapture_arrival"
    foreach row $rows {
        lassign $row slack start end launch_clock capture_clock cell wire depth first start_clock end_clock
        set capture_arrival "-"
        if {$start_clock eq ""} {
            set launch_arrival $first
        } elseif {$::ideal_clocks} {
            set launch_arrival 0.0
            set cell [expr {$cell + $first}]
        } else {
            set launch_arrival [get_property $start_clock [expr {$check eq "setup" ? "arrival_max_rise" : "arrival_min_rise"}]]
            set cell [expr {$cell + $first - $launch_arrival}]
        }
        if {$end_clock ne ""} {
            if {$::ideal_clocks} {
                set capture_arrival 0.0
            } else {
                set capture_arrival [get_property $end_clock [expr {$check eq "setup" ? "arrival_min_rise" : "arrival_max_rise"}]]
            }
        }
        puts $table [join [list [format %.2f $slack] $start $end $launch_clock $capture_clock \
            [format %.2f $cell] [format %.2f $wire] $depth $launch_arrival $capture_arrival] \t]
    }
    close $table
    return [llength $rows]
}

# Write the worst slack and total of one check with its ends
proc check_totals {check limit} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    set count [write_ends $check $limit $::out.$check.tsv]
    fact ${check}_wns [format %.2f $worst]
    fact ${check}_tns [format %.2f $total]
    fact ${check}_listed $count $limit
    note [format "%s: worst %.1f ps, total %.1f ps, %d ends below %s ps" $check $worst $total $count $limit]
}

proc open_facts {} {
    file delete $::out.txt
    set ::facts [open $::out.txt.tmp w]
}

proc fact {key args} {
    puts $::facts "$key\t[join $args \t]"
    flush $::facts
}

proc close_facts {} {
    fact done 1
    close $::facts
    file rename -force $::out.txt.tmp $::out.txt
    note "done"
}
