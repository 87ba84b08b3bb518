# Tile timing on one extraction

source flow/common/read_design.tcl
read_libraries $::env(CORNER_LIBS)
read_db $::env(RESULTS)/6_final.odb

# Read the wires ahead of the constraints
# The port budgets count from the mean clock arrival of the routed tree.
set spef $::env(RESULTS)/6_final.spef
if {[file type $spef] eq "link"} {
    flow_note "mode $::env(SCA_MODE), wires of $spef, a link to [file link $spef]"
} else {
    flow_note "mode $::env(SCA_MODE), wires of $spef"
}
read_spef $spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Count drivers without wires
set out $::env(TIMING_OUT)
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "timing: no parasitic annotation summary"
}
flow_note "$unannotated drivers without wires, $partial with part of their wires"
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set listing [open ${out}_unannotated.txt w]
puts $listing $annotation
close $listing

# Count registers without a rising clock edge
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e20} {
        incr unclocked
    }
}
flow_note "[llength [all_registers -clock_pins]] register clock pins, $unclocked without a rising clock edge"

# Write the worst slack of each check and its path
set summary [open $out.txt w]
puts $summary "unannotated_drivers $unannotated"
puts $summary "partial_drivers $partial"
puts $summary "unclocked_registers $unclocked"
set report [open $out.rpt w]
foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    if {abs([get_property $path slack] - $worst) > 0.05} {
        error "timing: the worst $check path has [get_property $path slack] ps of slack, the design $worst ps"
    }
    puts $summary [format "%s_wns_ps %.1f" $check $worst]
    puts $summary [format "%s_tns_ps %.1f" $check [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
    puts $summary "${check}_start [get_full_name [get_property $path startpoint]]"
    puts $summary "${check}_end [get_full_name [get_property $path endpoint]]"
    with_output_to_variable text {
        report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 1
    }
    puts $report $text
}
close $report
close $summary

# Write the slack of every timed end
# The ends are the registers' data pins and the outputs, as the checks see them.
set ends [open ${out}_ends.tsv w]
puts $ends "pin\tsetup_ps\thold_ps"
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slacks {}
    foreach property {slack_max slack_min} {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
            lappend slacks [format %.2f $slack]
        } else {
            lappend slacks none
        }
    }
    if {$slacks ne "none none"} {
        puts $ends [join [list [get_full_name $pin] {*}$slacks] \t]
    }
}
close $ends
puts [exec cat $out.txt]
flow_note "timing in $out.txt"
