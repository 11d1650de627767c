# Resets in functional use
# The core and ring resets are asynchronous pins, so each gets one core period to its
# synchronizer and no hold check, in place of an input delay.
set_max_delay 666.7 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# A pin with no clock of its own has no hold relation to the registers it reaches.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
