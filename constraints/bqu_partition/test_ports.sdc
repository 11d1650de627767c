# Boundary pins in test mode
# scan_clk clocks the registers on both sides of the boundary, with the same 30% outside
# budget as the top's pins in test mode.
set top_side [at_mean_arrival scan_clk]
set boundary_inputs [get_ports {rst_core_n wr_valid wr_slot* wr_data* qry_valid qry_data* res_ready cfg_radius_sq* cfg_k* bist_run}]
set boundary_outputs [get_ports {qry_ready res_valid res_data* res_last bist_done bist_pass*}]
set_input_delay {*}$top_side -max 3000 $boundary_inputs
set_input_delay {*}$top_side -min 0 $boundary_inputs
set_output_delay {*}$top_side -max 3000 $boundary_outputs
set_output_delay {*}$top_side -min 0 $boundary_outputs
