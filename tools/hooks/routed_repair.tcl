# Routed repair of the ECO stage: setup, hold and limits on extracted wires, rerouted and
# extracted again each round
# The repair stops where a step costs more area than its slack is worth; a level may set a
# higher price of the period
if { [info exists routed_area_per_period] } { set_opt_config -area_per_period $routed_area_per_period }
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rules {*}$extract_options] \
  -route_args [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]]
