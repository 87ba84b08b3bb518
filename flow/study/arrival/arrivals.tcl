# Clock arrivals at the top's registers

set out $::env(OUT)
set tile_model $::env(TILE_MODEL)

# Read one corner's cells
foreach lib [concat $::env(CORNER_LIBS) $::env(SRAM_LIB)] {
    read_liberty $lib
}
if {$tile_model eq "view"} {
    read_liberty $::env(TILE_LIB)
} else {
    read_verilog $::env(TILE_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design sca_top

# Read the wires
set tiles [get_cells -filter "ref_name == sca_tile" *]
read_spef $::env(TOP_SPEF)
if {$tile_model eq "netlist"} {
    foreach tile $tiles {
        read_spef -path [string map {[ \\[ ] \\]} [get_full_name $tile]] $::env(TILE_SPEF)
    }
}
puts "arrivals: [llength $tiles] tiles as $tile_model, top wires from $::env(TOP_SPEF)"

# Apply the variations under test
if {[info exists ::env(DELAY_CALC)]} {
    set_delay_calculator $::env(DELAY_CALC)
    puts "arrivals: delay calculator $::env(DELAY_CALC)"
}

# Read the constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(NO_DERATE)] && $::env(NO_DERATE)} {
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -early 1.0 $kind
        set_timing_derate -late 1.0 $kind
    }
    puts "arrivals: derates at 1.0"
}

# Write the early and late rising arrival at every register clock pin
set tile_names [lmap tile $tiles {get_full_name $tile}]
set file [open $out w]
puts $file "pin\tkind\tclock\tearly\tlate\tslew"
set count 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {$ref eq "fakeram_256x128" || $ref eq "sca_tile"} {
        set kind macro
    } elseif {[lindex [split $name /] 0] in $tile_names} {
        set kind tile
    } else {
        set kind top
    }
    puts $file [join [list $name $kind [get_name [lindex $clocks 0]] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max]] \t]
    incr count
}
close $file
puts "arrivals: $count register clock pins written to $out"

# Write the registers that the ports reach in one stage, as the clock report finds them
set file [open [file rootname $out]_ports.tsv w]
puts $file "pin\tgroup"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_name $port]
    if {$name in {scan_en core_rst_n fab_rst_n}} {
        continue
    }
    set group [expr {[string match scan_* $name] ? "scan" : "interface"}]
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
            puts $file "[get_full_name $clock_pin]\t$group"
        }
    }
}
close $file
puts "arrivals: port registers written"

# Trace the clock path of each named register back to its port
proc trace {name} {
    set pin [get_pins $name]
    set rows {}
    while 1 {
        set pin_name [get_full_name $pin]
        if {![string match */* $pin_name]} {
            lappend rows [list $pin_name port $pin_name 0 0 0]
            break
        }
        set net [get_nets -quiet -of_objects $pin]
        set net_name [expr {[llength $net] ? [get_full_name $net] : "-"}]
        lappend rows [list $pin_name [get_property [get_cells -of_objects $pin] ref_name] $net_name \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
        set from ""
        set edges [[lindex [$pin vertices] 0] in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set source [$edge from_pin]
            if {[$edge role] eq "wire"} {
                set from $source
                break
            }
            if {[sta::is_clock $source]} {
                set from $source
            }
        }
        $edges finish
        if {$from eq ""} {
            break
        }
        set pin $from
    }
    return [lreverse $rows]
}

if {[info exists ::env(TRACE)] && [llength $::env(TRACE)]} {
    set file [open $::env(TRACE_OUT) w]
    puts $file "register\tpin\tcell\tnet\tearly\tlate\tslew"
    foreach name $::env(TRACE) {
        foreach row [trace $name] {
            puts $file [join [concat [list $name] $row] \t]
        }
    }
    close $file
    puts "arrivals: [llength $::env(TRACE)] clock paths traced to $::env(TRACE_OUT)"
}
puts "arrivals: done"
