# Clock paths of the top's port registers, traced stage by stage

# Read one corner's cells, the tile's timing view and the top's netlist and wires
foreach lib [concat $::env(CORNER_LIBS) $::env(SRAM_LIB) $::env(TILE_LIB)] {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design sca_top
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Find the registers that the ports reach in one stage, as the clock report does
set port_registers {}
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
            dict set port_registers [get_full_name $clock_pin] $group 1
        }
    }
}
puts "trace: [dict size $port_registers] port registers"

# With SAMPLE at N, every Nth other register of the top is traced too
if {[info exists ::env(SAMPLE)] && $::env(SAMPLE) > 0} {
    set tiles [lmap tile [get_cells -filter "ref_name == sca_tile" *] {get_full_name $tile}]
    set count 0
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {[dict exists $port_registers $name] || [lindex [split $name /] 0] in $tiles
            || [get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128"} {
            continue
        }
        if {[incr count] % $::env(SAMPLE) == 0} {
            dict set port_registers $name other 1
        }
    }
    puts "trace: $count other top registers, every $::env(SAMPLE)th traced"
}

# Trace one clock pin back to its port, through wires and cell arcs
proc trace {pin} {
    set rows {}
    while 1 {
        set pin_name [get_full_name $pin]
        if {![string match */* $pin_name]} {
            lappend rows [list $pin_name port 0 0 0]
            break
        }
        lappend rows [list $pin_name [get_property [get_cells -of_objects $pin] ref_name] \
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

# Write every pin of each port register's clock path
set file [open $::env(OUT) w]
puts $file "register\tgroup\tclock\tpin\tcell\tearly\tlate\tslew"
dict for {name groups} $port_registers {
    set pin [get_pins $name]
    set clocks [get_property $pin clocks]
    set clock [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : "-"}]
    set group [expr {[dict exists $groups interface] ? "interface" : [dict exists $groups scan] ? "scan" : "other"}]
    foreach row [trace $pin] {
        puts $file [join [concat [list $name $group $clock] $row] \t]
    }
}
close $file
puts "trace: written to $::env(OUT)"
