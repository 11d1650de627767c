# bqu_top, timing views for chip integration
# The views leave out port drivers, loads, uncertainty and derates. The timing model would
# count the clock pins' driver into every arc, and the chip applies its own drivers, wires
# and derates to the block's arcs.
set constraints_dir [file dirname [info script]]
source $constraints_dir/functional_clocks.sdc
source $constraints_dir/test_clock.sdc

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test_mode is static in functional use. Holding the test-mode buffer low keeps clk_core and
# clk_ring at their roots and the reset synchronizers in the reset paths.
set_case_analysis 0 [get_pins u_clock_reset.u_test_mode_buf/Y]
# Scan shifting is off in functional use.
set_case_analysis 0 [get_ports scan_en]
