# Top hold repair in both modes

# List the hold buffers that stand
proc hold_buffer_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# Write the hold buffers that one repair added, with its mode, stage and call
proc list_new_hold_buffers {stream before mode stage call} {
    set known [dict create]
    foreach name $before {
        dict set known $name 1
    }
    set added 0
    foreach name [hold_buffer_names] {
        if {![dict exists $known $name]} {
            puts $stream "$name $mode $stage $call"
            incr added
        }
    }
    flow_note "$added hold buffers added by $call repair in $mode at $stage"
}

# Repair hold in func, then with scan_en free
# Held at 0, scan_en hides the scan inputs' paths, which shift times, and held
# at 1 it would stop the clock gates' edges in the timer. Free, it leaves every
# functional and every shift path timed at once. The scan paths run from one
# flop to the next with no logic between, so they get a margin of their own,
# and the case analysis of func is put back after the repair. Hold repair
# keeps the setup margin that setup repair aims for, so that a hold buffer on
# a port's input stem does not take the setup slack of its other loads. The
# tool layer may add options of its own (TOP_PNR_HOLD_ARGS). Each
# repair's buffers are listed in hold_modes_STAGE.txt. Setup repair, which
# comes first, also mends hold where it can, and its buffers are listed too.
proc repair_hold_both_modes {stage func_margin shift_margin {setup_margin 0}} {
    set earlier {}
    foreach file [glob -nocomplain $::env(RESULTS)/hold_modes_*.txt] {
        if {[file tail $file] ne "hold_modes_$stage.txt"} {
            set listed [open $file]
            lappend earlier {*}[lmap line [split [read -nonewline $listed] \n] {lindex $line 0}]
            close $listed
        }
    }
    set stream [open $::env(RESULTS)/hold_modes_$stage.txt w]
    list_new_hold_buffers $stream $earlier func $stage setup
    set before [hold_buffer_names]
    repair_timing -hold -hold_margin $func_margin -setup_margin $setup_margin {*}$::env(TOP_PNR_HOLD_ARGS)
    list_new_hold_buffers $stream $before func $stage hold
    set before [hold_buffer_names]
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $shift_margin -setup_margin $setup_margin {*}$::env(TOP_PNR_HOLD_ARGS)
    set_case_analysis 0 [get_ports scan_en]
    list_new_hold_buffers $stream $before shift $stage hold
    close $stream
}
