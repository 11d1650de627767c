# Scan chains and enable
# Each chain ends on a lockup latch that opens at the falling edge, so the output budget
# must stay under half the period.
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 3000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$tester -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$tester -max 3000 [get_ports scan_out*]
set_output_delay {*}$tester -min 0 [get_ports scan_out*]
