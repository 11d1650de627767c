# Configuration, clk_ring to clk_core
# The transfer word is held while its request passes u_ring.u_request_sync, so one core
# period bounds the word and the request alike.
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Configuration acknowledge, clk_core to clk_ring
# The acknowledge is a level into u_ring.u_ack_sync, bounded to one core period.
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# MBIST request, tck to the core
# The request and the restart toggle are levels into u_mbist.u_run_sync and
# u_mbist.u_restart_sync, bounded to one core period.
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]

# MBIST status, core to tck
# done and the restart acknowledge pass u_tap.u_done_sync and u_tap.u_ack_sync, and the pass
# bits are steady from before done rises, so one core period bounds all of them.
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
