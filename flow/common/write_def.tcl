# DEF of a saved stage

source flow/common/read_design.tcl

read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
flow_note "wrote $::env(STAGE_DEF)"
