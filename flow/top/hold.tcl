# Top hold repair in both modes

# Repair hold in func, then with scan_en free
# Held at 0, scan_en hides the scan inputs' paths, which shift times, and held
# at 1 it would stop the clock gates' edges in the timer. Free, it leaves every
# functional and every shift path timed at once. The scan paths run from one
# flop to the next with no logic between, so they get a margin of their own,
# and the case analysis of func is put back after the repair. Hold repair
# keeps the setup margin that setup repair aims for, so that a hold buffer on
# a port's input stem does not take the setup slack of its other loads.
proc repair_hold_both_modes {func_margin shift_margin {setup_margin 0}} {
    repair_timing -hold -hold_margin $func_margin -setup_margin $setup_margin
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $shift_margin -setup_margin $setup_margin
    set_case_analysis 0 [get_ports scan_en]
}
