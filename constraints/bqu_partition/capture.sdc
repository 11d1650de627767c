# bqu_partition, scan capture
# scan_en stays free, so its tree is timed against scan_clk.
set constraints_dir [file dirname [info script]]
source $constraints_dir/scan_clock.sdc
source $constraints_dir/environment.sdc
source $constraints_dir/drivers.sdc
source /opt/signoff/sdc.tcl
source $constraints_dir/test_ports.sdc
source $constraints_dir/scan_ports.sdc
