# Boundary pins
# Every functional pin has a register right behind it on both sides of the boundary. The
# top keeps 400 ps for its register, the channel wire and the skew between the two trees,
# which leaves 246.7 ps inside the partition.
set top_side [at_mean_arrival clk_core]
set boundary_inputs [get_ports {rst_core_n wr_valid wr_slot* wr_data* qry_valid qry_data* res_ready cfg_radius_sq* cfg_k* bist_run}]
set boundary_outputs [get_ports {qry_ready res_valid res_data* res_last bist_done bist_pass*}]
set_input_delay {*}$top_side -max 400 $boundary_inputs
set_input_delay {*}$top_side -min 0 $boundary_inputs
set_output_delay {*}$top_side -max 400 $boundary_outputs
set_output_delay {*}$top_side -min 0 $boundary_outputs
