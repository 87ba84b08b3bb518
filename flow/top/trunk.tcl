# Clock trunk rule and layers
# The specification's clock section derives them. The trunk's nets are those
# that the trunk buffers and the fabric clock's port buffer drive, named by
# TOP_TRUNK_NET_PATTERN.

# The trunk's nets
proc trunk_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp $::env(TOP_TRUNK_NET_PATTERN) [$net getName]]} {
            lappend nets $net
        }
    }
    if {![llength $nets]} {
        error "trunk: no net matches $::env(TOP_TRUNK_NET_PATTERN)"
    }
    return $nets
}

# Create the rule: the layers' own width, and TOP_TRUNK_SPACING on the trunk's layers
proc create_trunk_rule {} {
    lassign [split $::env(TOP_TRUNK_LAYERS) -] low high
    create_ndr -name $::env(TOP_TRUNK_RULE) -width *1 -spacing [list $low:$high $::env(TOP_TRUNK_SPACING)]
}

# Keep the trunk's nets to their layers in global and detailed routing
# The router's layer range for clock nets applies to every clock net, so the
# trunk's range is set on its own nets, with the tool layer's command.
proc route_trunk_on_its_layers {} {
    set names [lmap net [trunk_nets] {$net getName}]
    {*}$::env(TOP_PNR_NET_LAYERS) $::env(TOP_TRUNK_LAYERS) $names
    return [llength $names]
}
