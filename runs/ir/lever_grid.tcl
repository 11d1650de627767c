# A placed top with its supply grid laid again by grid_levers.tcl, written as DEF for
# lever_signoff.tcl. Environment: PLACED_DB OUT_DEF FLOW_DIR and the levers
read_db $::env(PLACED_DB)
source $::env(FLOW_DIR)/settings/bqu_top.tcl
source [file dirname [info script]]/grid_levers.tcl
write_def $::env(OUT_DEF)
