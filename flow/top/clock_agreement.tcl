# Clock arrival, trunk wire delay and trunk slew on one extraction
# One sta session at one corner times the routed top on the tile's timing view,
# as sign-off does, with the top's wires from AGREE_SPEF. It writes the early and
# late rising arrival at every register clock pin of the top, the registers that
# the ports reach in one stage, and the arrival and slew at each pin of the
# trunk nets. flow/check_clock_agreement.py compares two such sessions.

set out $::env(AGREE_OUT)

# Read one corner's cells, the SRAM and the tile's view
foreach lib [concat $::env(CORNER_LIBS) $::env(TOP_SRAM_LIB) $::env(AGREE_TILE_LIB)] {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design sca_top
read_spef $::env(AGREE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "agreement: top wires from $::env(AGREE_SPEF)"

# Register clock pins of the top
# The tiles and SRAMs are macros and stay out of the means, as in sign-off's
# figure.
set file [open $out/registers.tsv w]
puts $file "pin\tclock\tearly\tlate"
set count 0
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        continue
    }
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref in {fakeram_256x128 sca_tile} || [string match ICG* $ref]} {
        continue
    }
    puts $file [join [list [get_full_name $pin] [get_name [lindex $clocks 0]] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
    incr count
}
close $file
puts "agreement: $count register clock pins"

# Registers that a functional or scan port reaches in one stage
# The reset and scan enable ports fan out to every chain and are left out, as
# in the clock report.
set file [open $out/port_registers.tsv w]
puts $file "pin"
set count 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_name $port]
    if {$name in {scan_en core_rst_n fab_rst_n}} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"] {
            puts $file [get_full_name $clock_pin]
            incr count
        }
    }
}
close $file
puts "agreement: $count port register pins"

# Every pin of the trunk nets
# The trunk nets are the clock ports' nets and those driven by the trunk's
# buffers and the fabric clock's port buffer, up to the taps' inputs.
set file [open $out/trunk.tsv w]
puts $file "net\tpin\trole\tearly\tlate\tslew"
set nets 0
foreach net [get_nets -quiet $::env(AGREE_TRUNK_NETS)] {
    # An input port drives its net, an output port loads it, and a cell's pins
    # the other way round.
    set pins {}
    foreach port [get_ports -quiet -of_objects $net] {
        lappend pins [sta::get_port_pin $port] [expr {[get_property $port direction] eq "input" ? "driver" : "load"}]
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        lappend pins $pin [expr {[get_property $pin direction] eq "output" ? "driver" : "load"}]
    }
    foreach {pin role} $pins {
        puts $file [join [list [get_full_name $net] [get_full_name $pin] $role [get_property $pin arrival_min_rise] \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max]] \t]
    }
    incr nets
}
close $file
puts "agreement: $nets trunk nets"
if {!$nets} {
    error "agreement: no net matches $::env(AGREE_TRUNK_NETS)"
}
# Arrival at the taps' outputs, where the trees below them start
set file [open $out/taps.tsv w]
puts $file "pin\tearly\tlate\tslew"
foreach pin [get_pins -quiet {core_tap_*/Y fab_tap/Y fab_tap_stage/Y}] {
    puts $file [join [list [get_full_name $pin] [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max]] \t]
}
close $file
puts "agreement: done"
