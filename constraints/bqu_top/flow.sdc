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
# The chain pins as functional mode times them: a tenth of the core period outside. That binds
# harder than the tester's budget of shift mode, and the flow repairs only what it reads; with
# the tester's budget here, a chain's input into a partition missed by 41 ps and a chain's
# output by 149 ps in functional mode (run T14).
source $constraints_dir/idle_scan_ports.sdc
# scan_en into the ring registers is timed against clk_ring's own arrival. Timed from clk_core
# across the ring's crossing bound, which leaves out the clock latency, the clk_core reference
# pin's 464 ps counted against the 666.7 ps bound, and the scan enable tree into u_ring missed
# by 43 ps at global routing (run T16). scan_en does not change outside test mode.
set_input_delay {*}[at_mean_arrival clk_ring] -max 66.7 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_ring] -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_ring]

# Ring inputs under the tester: in shift and capture scan_clk clocks the ring registers behind
# them, and the tester may change them at scan_clk's mean arrival, so hold from them is timed
# against scan_clk as well as against clk_ring. Left out here, they missed hold by 67 ps in
# shift and capture at sign-off (run T15), because the ring registers take scan_clk later than
# its mean arrival over the whole top. The stream inputs are left to their functional budget:
# with the same line for them, hold repair put delay cells on the stream inputs, one of them
# as a port's own buffer driving a long wire, and setup from pts_tdata[59] missed by 386 ps at
# global routing, where sign-off had found their shift and capture hold met without it (T15).
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 -add_delay [get_ports ring_in_*]

# Resets: one core period to their synchronizers, as in functional use. In shift and capture
# the synchronizers are bypassed and the tester drives the pins in step with scan_clk, and
# hold from them is timed: left out here, it missed by 81 ps in shift mode (run T14).
set_max_delay 666.7 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 0 [get_ports {rst_core_n rst_ring_n}]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {rst_core_n rst_ring_n}]
source $constraints_dir/crossings.sdc
source $constraints_dir/scan_crossings.sdc

# test_mode is held by case analysis in every sign-off mode and is free here only so that
# scan_clk passes the root muxes. Its paths are bounded to a tck period, so that they
# don't steer the layout.
set_max_delay 20000 -ignore_clock_latency -through [get_pins u_clock_reset.u_test_mode_buf/Y]
# For the same reason its change never meets a clock edge at the root muxes, so the gating
# hold check there, between the tck register and clk_ring or clk_core, has no meaning.
set_false_path -hold -through [get_pins u_clock_reset.u_test_mode_buf/Y]
# The reset synchronizers' bypass passes the raw pin only in test mode, where the tester
# drives the reset in step with scan_clk, so the raw leg is timed for hold alone here.
set_false_path -setup -through [get_pins {u_clock_reset.u_core_reset_sync.u_bypass/A1 u_clock_reset.u_ring_reset_sync.u_bypass/A1}]
