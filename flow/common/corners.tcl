# Slow and fast corners

# Read the technology, the cells and both corners' Liberty
# Repair then works on the worse of the two, which is SS for setup and mostly
# FF for hold.
proc read_corner_libraries {} {
    define_corners ss ff
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(LIB_SS) {
        read_liberty -corner ss $lib
    }
    foreach lib $::env(LIB_FF) {
        read_liberty -corner ff $lib
    }
}

# Write slack and the clock figures of each corner to a report
proc report_corners {file {access w}} {
    set report [open $file $access]
    set clock_pins [all_registers -clock_pins]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        foreach {kind delay} {setup max hold min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]]
            puts $report [format "%s_%s_wns_ps %.1f" $corner $kind $worst]
        }
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        puts $report [format "%s_setup_tns_ps %.1f" $corner $total]
        with_output_to_variable text {report_clock_latency -scenes $corner -digits 1}
        puts $report $text
        with_output_to_variable text {report_clock_skew -scenes $corner -digits 1}
        puts $report $text
    }

    # Take the worst clock-pin slew over both corners
    set worst_slew 0.0
    foreach pin $clock_pins {
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
    puts $report [format "worst_clock_pin_slew_ps %.1f" $worst_slew]
    close $report
}
