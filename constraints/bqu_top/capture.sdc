# bqu_top, scan capture
set constraints_dir [file dirname [info script]]
source $constraints_dir/scan_clock.sdc
source $constraints_dir/test_clock.sdc

# The TAP holds SCAN, so test_mode is high and scan_clk replaces clk_core and clk_ring at
# both roots. scan_en stays free, so its tree is timed against scan_clk.
set_case_analysis 1 [get_pins u_clock_reset.u_test_mode_buf/Y]

source $constraints_dir/environment.sdc
source /opt/signoff/sdc.tcl
source $constraints_dir/test_ports.sdc
source $constraints_dir/tap_ports.sdc
source $constraints_dir/scan_ports.sdc
source $constraints_dir/scan_crossings.sdc
