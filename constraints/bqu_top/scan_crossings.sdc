# MBIST request, tck to scan_clk
# In test mode the request and the restart toggle still enter their synchronizers in u_mbist,
# now clocked by scan_clk, and are bounded to one core period as in functional mode.
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks scan_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks scan_clk]

# MBIST status, scan_clk to tck
# done and the restart acknowledge pass u_tap.u_done_sync and u_tap.u_ack_sync and qualify the
# pass bits, bounded as in functional mode.
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks tck]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks tck]
