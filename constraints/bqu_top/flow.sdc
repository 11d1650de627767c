# bqu_top, layout: functional mode with test_mode and scan_en free
set constraints_dir [file dirname [info script]]
source $constraints_dir/functional_clocks.sdc
source $constraints_dir/scan_clock.sdc
source $constraints_dir/test_clock.sdc

# scan_clk reaches the registers only through the root muxes, in place of clk_core and
# clk_ring, so it never clocks a path together with either of them.
set_clock_groups -logically_exclusive -group {clk_core clk_ring} -group scan_clk

source $constraints_dir/environment.sdc

# Synthesis reads this file in a confined interpreter that may not reach the sign-off
# budget procedures. Before the tree at_mean_arrival gives the clock alone, so the same
# words stand in.
if {[catch {source /opt/signoff/sdc.tcl}] && ![info exists ::clock_tree_built]} {
  proc at_mean_arrival {clock} { list -clock $clock }
}

source $constraints_dir/functional_ports.sdc
source $constraints_dir/tap_ports.sdc
source $constraints_dir/scan_ports.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/scan_crossings.sdc

# test_mode is held by case analysis in every sign-off mode and is free here only so that
# scan_clk passes the root muxes. Its paths are bounded to a tck period, so that they
# don't steer the layout.
set_max_delay 20000 -ignore_clock_latency -through [get_pins u_clock_reset.u_test_mode_buf/Y]
