# Scan chains outside test mode
# The chain pins carry nothing while the core clock runs. They keep a tenth of the period
# outside, so that every chain end stays timed without steering its placement. The
# partition chains end on lockup latches that pass data at the falling edge, so the outputs
# are timed to that edge.
set idle_chain [at_mean_arrival clk_core]
set_input_delay {*}$idle_chain -max 66.7 [get_ports {scan_en scan_in*}]
set_input_delay {*}$idle_chain -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$idle_chain -clock_fall -max 66.7 [get_ports scan_out*]
set_output_delay {*}$idle_chain -clock_fall -min 0 [get_ports scan_out*]
