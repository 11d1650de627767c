# Point stream
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 365 [get_ports {pts_tvalid pts_tdata* pts_tuser* pts_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {pts_tvalid pts_tdata* pts_tuser* pts_tlast}]
set_output_delay {*}$core_outside -max 365 [get_ports pts_tready]
set_output_delay {*}$core_outside -min 0 [get_ports pts_tready]

# Query stream
set_input_delay {*}$core_outside -max 270 [get_ports {qry_tvalid qry_tdata* qry_tuser* qry_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {qry_tvalid qry_tdata* qry_tuser* qry_tlast}]
set_output_delay {*}$core_outside -max 270 [get_ports qry_tready]
set_output_delay {*}$core_outside -min 0 [get_ports qry_tready]

# Result stream
set_input_delay {*}$core_outside -max 270 [get_ports res_tready]
set_input_delay {*}$core_outside -min 0 [get_ports res_tready]
set_output_delay {*}$core_outside -max 270 [get_ports {res_tvalid res_tdata* res_tlast res_tuser}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_tvalid res_tdata* res_tlast res_tuser}]

# Register ring
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 2250 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2250 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]
