# Libraries and saved stages

proc flow_note {text} {
    puts "flow: $text"
}

# Read the technology and cells
proc read_libraries {{libs ""}} {
    if {$libs eq ""} {
        set libs $::env(LIB_SS)
    }
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEFS) {
        read_lef $lef
    }
    foreach lib $libs {
        read_liberty $lib
    }
}

# Read constraints and refuse names that match nothing
# The queries are wrapped only while the file is read, so that a misspelt port
# or pin stops the flow here rather than leaving a path unconstrained.
proc read_constraints {sdc} {
    set ::unmatched {}
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                lappend ::unmatched "QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} {
        error "constraints: $message"
    }
    if {[llength $::unmatched]} {
        foreach item $::unmatched {
            puts "flow: no match for $item"
        }
        error "constraints: [llength $::unmatched] queries in $sdc match nothing"
    }
}

# Check that every supply pin is on its net
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "flow: supply pin [$inst getName]/[$mterm getName] is not connected"
                }
            }
        }
    }
    if {$open} {
        error "supplies: $open supply pins are not connected"
    }
}

# Save a stage
proc save_stage {name} {
    write_db $::env(RESULTS)/$name.odb
    flow_note "saved $name.odb"
}
