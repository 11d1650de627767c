# TAP pins
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 10000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# trst_n resets the TAP asynchronously and is released with tms high, so it is bounded to
# one core period like the other reset pins instead of being given an input delay.
set_max_delay 666.7 -ignore_clock_latency -from [get_ports trst_n]
# A pin with no clock of its own has no hold relation to the TAP registers.
set_false_path -hold -from [get_ports trst_n]
