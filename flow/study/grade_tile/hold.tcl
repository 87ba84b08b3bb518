# Hold at the fast corner before and after the SLVT steps

source $::env(STUDY_DIR)/common.tcl
set checks [open $study_out/hold_checks.txt w]

# Time the released tile
set base [failing_records min]
write_check $checks base min $base
write_ends $study_out/hold_base_ends.tsv $base
set worst [path_records [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1]]
set record [lindex $worst 0]
puts $checks "base worst_start [dict get $record start]"
puts $checks "base worst_end [dict get $record end]"
puts $checks "base worst_class [dict get $record class]"

write_clock_arrivals $study_out/clock_FF.tsv

# Read the swaps of the slow corner's steps
set swaps {}
set file [open $::env(SWAPS)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] step instance from to
    dict lappend swaps $step [list $instance $from $to]
}
close $file

# Swap step by step and time hold again
foreach step {a b c} {
    if {![dict exists $swaps $step]} {
        error "grade: no swaps of step $step in $::env(SWAPS)"
    }
    foreach swap [dict get $swaps $step] {
        lassign $swap instance from to
        set cell [get_cells $instance]
        if {[get_property $cell ref_name] ne $from} {
            error "grade: $instance is [get_property $cell ref_name], the swap list has $from"
        }
        replace_cell $cell [lindex [get_lib_cells */$to] 0]
    }
    flow_note "step $step: [llength [dict get $swaps $step]] cells swapped"
    set records [failing_records min]
    write_check $checks $step min $records
    write_ends $study_out/hold_${step}_ends.tsv $records
}
close $checks
flow_note "hold study done, figures in $study_out/hold_checks.txt"
