# bqu_top, TAP mode
set constraints_dir [file dirname [info script]]
source $constraints_dir/functional_clocks.sdc
source $constraints_dir/test_clock.sdc

# test_mode stays free here, so that its paths from the TAP into the reset bypasses are
# timed. The clock mux selects are held low at the cells to keep clk_core and clk_ring at
# their roots.
set_case_analysis 0 [get_pins {u_clock_reset.u_core_clock_mux.u_select_inv/A u_clock_reset.u_core_clock_mux.u_cell/B2 u_clock_reset.u_ring_clock_mux.u_select_inv/A u_clock_reset.u_ring_clock_mux.u_cell/B2}]
# Scan shifting is off while the TAP is in use.
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/environment.sdc
source /opt/signoff/sdc.tcl
source $constraints_dir/functional_ports.sdc
source $constraints_dir/tap_ports.sdc
source $constraints_dir/idle_scan_ports.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/test_mode_crossings.sdc
