# bqu_partition, functional mode
set constraints_dir [file dirname [info script]]
source $constraints_dir/core_clock.sdc

# Scan shifting is off in functional use.
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/environment.sdc
source $constraints_dir/drivers.sdc
source /opt/signoff/sdc.tcl
source $constraints_dir/core_ports.sdc
source $constraints_dir/idle_scan_ports.sdc
