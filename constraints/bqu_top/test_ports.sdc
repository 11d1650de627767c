# Stream, ring and reset pins under the tester
# In test mode scan_clk clocks every register behind these pins, and the reset synchronizers
# are bypassed, so the tester drives the resets in step with scan_clk.
set tester [at_mean_arrival scan_clk]
set test_inputs [get_ports {pts_tvalid pts_tdata* pts_tuser* pts_tlast qry_tvalid qry_tdata* qry_tuser* qry_tlast res_tready ring_in_* rst_core_n rst_ring_n}]
set test_outputs [get_ports {pts_tready qry_tready res_tvalid res_tdata* res_tlast res_tuser ring_out_*}]
set_input_delay {*}$tester -max 3000 $test_inputs
set_input_delay {*}$tester -min 0 $test_inputs
set_output_delay {*}$tester -max 3000 $test_outputs
set_output_delay {*}$tester -min 0 $test_outputs
