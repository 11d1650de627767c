# bqu_partition, scan shift
set constraints_dir [file dirname [info script]]
source $constraints_dir/scan_clock.sdc

# Every scanned register shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/environment.sdc
source $constraints_dir/drivers.sdc
source /opt/signoff/sdc.tcl
source $constraints_dir/test_ports.sdc
source $constraints_dir/scan_ports.sdc
