# Extraction of the routed top with OpenROAD
# The hand-off SPEF, the views, the flat timing and the clock report all read
# the wires that this writes. OpenROAD extracts the routed DEF with the
# platform's extraction rules and the platform's cut resistances from its
# setRC.tcl, as sign-off extracts the signed layout, so that the hand-off and
# sign-off read the same wires. The router's own extraction reads about 20%
# less ground capacitance on the clock trunk's M7 runs over the spine's M6
# traffic (see the specification's clock trunk section).

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(TOP_SRAM_LEF) $::env(TOP_TILE_LEF)] {
    read_lef $lef
}
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "6_final"}]
read_def $::env(RESULTS)/$stage.def

# Cut resistances from the platform, in ohms
# setRC.tcl gives each via's resistance in kohms for the placement estimates;
# the technology LEF carries none, and a cut without one would read as a short.
set file [open $::env(RC_TCL)]
set text [read $file]
close $file
set cuts 0
foreach {line via kohm} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $text] {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
        error "extract: $via of $::env(RC_TCL) is not a layer of the technology"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr cuts
}
if {$cuts < 8} {
    error "extract: $::env(RC_TCL) gives $cuts cut resistances, not the 8 of V1 to V8"
}
puts "extract: $cuts cut resistances from $::env(RC_TCL)"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_RCX_RULES)
write_spef $::env(RESULTS)/$stage.spef.tmp
file rename -force $::env(RESULTS)/$stage.spef.tmp $::env(RESULTS)/$stage.spef
puts "extract: done"
