# bqu_top, routed repair: test-mode hold read on top of the flow SDC by the ECO stage alone
# In capture mode the tester drives scan_en in step with scan_clk, and the ring's registers take
# scan_clk through the ring clock mux 86 ps after the mean arrival (fast corner, run T49), so
# hold from scan_en into their SE pins is real. Sign-off's capture mode found 29 of them up to
# 12 ps short on T49. The earlier stages leave it out, so that their repair is as on T49.
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 -add_delay [get_ports scan_en]
