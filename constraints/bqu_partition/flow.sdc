# bqu_partition, layout: functional mode with scan_en free
set constraints_dir [file dirname [info script]]
source $constraints_dir/core_clock.sdc
source $constraints_dir/environment.sdc
source $constraints_dir/drivers.sdc

# Synthesis reads this file in a confined interpreter that may not reach the sign-off
# budget procedures. Before the tree at_mean_arrival gives the clock alone, so the same
# words stand in.
if {[catch {source /opt/signoff/sdc.tcl}] && ![info exists ::clock_tree_built]} {
  proc at_mean_arrival {clock} { list -clock $clock }
}

source $constraints_dir/core_ports.sdc
source $constraints_dir/idle_scan_ports.sdc
