# bqu_top, functional mode
set constraints_dir [file dirname [info script]]
source $constraints_dir/functional_clocks.sdc
source $constraints_dir/test_clock.sdc

# test_mode is static in functional use. Holding the test-mode buffer low keeps clk_core and
# clk_ring at their roots and the reset synchronizers in the reset paths.
set_case_analysis 0 [get_pins u_clock_reset.u_test_mode_buf/Y]
# Scan shifting is off in functional use.
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/environment.sdc
source /opt/signoff/sdc.tcl
source $constraints_dir/functional_ports.sdc
source $constraints_dir/functional_resets.sdc
source $constraints_dir/tap_ports.sdc
source $constraints_dir/idle_scan_ports.sdc
source $constraints_dir/crossings.sdc
