# Scan chains outside test mode
# The chain ends carry nothing while the core clock runs. They are timed against it with no
# outside delay, so that the chain's first and last registers stay constrained.
set idle_chain [at_mean_arrival clk_core]
set_input_delay {*}$idle_chain -max 0 [get_ports scan_in*]
set_input_delay {*}$idle_chain -min 0 [get_ports scan_in*]
set_output_delay {*}$idle_chain -max 0 [get_ports scan_out*]
set_output_delay {*}$idle_chain -min 0 [get_ports scan_out*]
