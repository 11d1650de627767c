# Detailed routing
set input_db 6_1_grt.odb
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_guides $level_dir/6_1_grt.guide
set stage $::env(STAGE)

# The router's later rounds at the top trade a dozen faults back and forth for an hour, so
# it stops after 24; the ECO's routed repair reroutes what it touches, and the routed check
# counts whatever is left
detailed_route -output_drc $level_dir/reports/${stage}_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
  -droute_end_iter 24 -save_guide_updates -verbose 1

write_db $level_dir/6_2_route.odb
