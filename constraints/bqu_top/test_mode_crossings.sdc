# Test mode into the ring domain
# test_mode is static while the ring runs and only selects the ring reset bypass here. It
# is bounded to one core period like every other crossing.
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_ring]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_ring]
