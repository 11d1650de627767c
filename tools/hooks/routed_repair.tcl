# Routed repair of the ECO stage: setup, hold and limits on extracted wires, rerouted and
# extracted again each round
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rules {*}$extract_options] \
  -route_args [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]]
