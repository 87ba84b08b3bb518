# Setup at the slow corner and the SLVT steps

source $::env(STUDY_DIR)/common.tcl
set period [get_property [get_clocks core_clk] period]
flow_note "core_clk period $period ps"

set checks [open $study_out/checks.txt w]
puts $checks "period_ps $period"
set swap_log [open $study_out/swaps.tsv w]
puts $swap_log "step\tinstance\tfrom\tto"

# Time the released tile
set base [failing_records max]
write_check $checks base max $base
write_ends $study_out/base_ends.tsv $base
set hold [failing_records min]
write_check $checks base_hold min $hold

# Gather the cells of the worst path of each failing end
set worst_cells {}
foreach record $base {
    foreach point [dict get $record points] {
        set instance [lindex $point 0]
        if {$instance ne ""} {
            dict set worst_cells $instance 1
        }
    }
}

# Describe the worst path of each class
set class_worst {}
foreach record $base {
    set class [dict get $record class]
    if {![dict exists $class_worst $class]} {
        dict set class_worst $class $record
    }
}
set paths [open $study_out/base_paths.tsv w]
puts $paths [join {class slack_ps start end depth cell_ps wire_ps launch_clock_ps capture_clock_ps crpr_ps setup_ps} \t]
dict for {class record} $class_worst {
    puts $paths [join [concat [list $class] [path_fields $record $period 28.0]] \t]
}

# Describe the worst input and output path, failing or not
set input_worst [path_records [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1 -endpoint_path_count 1]]
set output_worst [path_records [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1 -endpoint_path_count 1]]
foreach {label records} [list "worst input path" $input_worst "worst output path" $output_worst] {
    if {[llength $records] != 1} {
        error "grade: no $label"
    }
    puts $paths [join [concat [list $label] [path_fields [lindex $records 0] $period 28.0]] \t]
}
close $paths
flow_note "worst path of each class in $study_out/base_paths.tsv"

# Measure the port paths
# Every input and output takes its worst slack from the pin, and the worst
# port of each name group gives its path.
set ports [open $study_out/ports.tsv w]
puts $ports "direction\tport\tslack_ps"
foreach {direction list} [list input [all_inputs -no_clocks] output [all_outputs]] {
    foreach port $list {
        set slack [get_property $port slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            set slack none
        } else {
            set slack [format %.2f $slack]
        }
        puts $ports "$direction\t[get_full_name $port]\t$slack"
    }
}
close $ports

# List the registers on port paths
set port_ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
set port_registers {}
foreach path_end $port_ends {
    set pin [get_property $path_end endpoint]
    if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] input
    }
}
set port_starts [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
foreach path_end $port_starts {
    set pin [get_property $path_end startpoint]
    if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] output
    }
}
set file [open $study_out/port_registers.tsv w]
dict for {name side} $port_registers {
    puts $file "$name\t$side"
}
close $file
flow_note "[dict size $port_registers] registers on port paths"
set reference [lindex [array names ::clock_arrival::chosen] 0]
puts $checks "reference_pin [lindex [split $reference ,] 1]"

write_clock_arrivals $study_out/clock_SS.tsv

# Gather the failing cones
# A data cell is in a cone when one of its data pins has negative setup slack.
# Cells that drive the clock network, the clock gates among them, are left to
# step c.
set cone_cells {}
set clock_buffers {}
set clock_gates {}
foreach instance [get_cells *] {
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} continue
    set name [get_full_name $instance]
    set drives_clock 0
    foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            set drives_clock 1
        }
    }
    if {$drives_clock} {
        if {[$cell is_buffer] || [$cell is_inverter]} {
            lappend clock_buffers $name
        } else {
            lappend clock_gates $name
        }
        continue
    }
    foreach pin [get_pins -of_objects $instance] {
        if {[sta::is_clock $pin]} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < 0} {
            lappend cone_cells $name
            break
        }
    }
}
flow_note "[dict size $worst_cells] cells on worst paths, [llength $cone_cells] in failing cones, [llength $clock_buffers] clock buffers, [llength $clock_gates] other clock cells"
foreach name [dict keys $worst_cells] {
    if {$name ni $cone_cells} {
        error "grade: $name lies on a failing worst path but outside the failing cones"
    }
}
puts $checks "cells_worst_paths [dict size $worst_cells]"
puts $checks "cells_cones [llength $cone_cells]"
puts $checks "cells_clock_buffers [llength $clock_buffers]"
puts $checks "cells_clock_other [llength $clock_gates] [join $clock_gates ,]"

# Swap step by step and time again
# Each step adds to the one before, and the wires stay as extracted.
set cone_rest {}
foreach name $cone_cells {
    if {![dict exists $worst_cells $name]} {
        lappend cone_rest $name
    }
}
foreach {step names} [list a [dict keys $worst_cells] b $cone_rest c $clock_buffers] {
    lassign [swap_to_slvt $step $names $swap_log] swapped already missing
    puts $checks "$step swapped $swapped"
    puts $checks "$step already_slvt $already"
    puts $checks "$step no_twin $missing"
    set records [failing_records max]
    write_check $checks $step max $records
    write_ends $study_out/${step}_ends.tsv $records
    set hold [failing_records min]
    write_check $checks ${step}_hold min $hold
    write_ends $study_out/${step}_hold_ends.tsv $hold
    flush $checks
}
close $swap_log
close $checks
flow_note "setup study done, figures in $study_out/checks.txt"
