# bqu_partition, layout: functional mode with scan_en free
set constraints_dir [file dirname [info script]]
source $constraints_dir/core_clock.sdc
source $constraints_dir/environment.sdc
source $constraints_dir/drivers.sdc

# The tree aims its register clock pins at this slew, estimated, at the slow corner. An aim of
# 37.5 ps gave 60.45 ps at the typical corner after routing on run P5, over the 60 ps limit.
set_max_transition -clock_path 30 [all_clocks]

# Synthesis reads this file in a confined interpreter that may not reach the sign-off
# budget procedures. Before the tree at_mean_arrival gives the clock alone, so the same
# words stand in.
if {[catch {source /opt/signoff/sdc.tcl}] && ![info exists ::clock_tree_built]} {
  proc at_mean_arrival {clock} { list -clock $clock }
}

source $constraints_dir/core_ports.sdc
source $constraints_dir/idle_scan_ports.sdc
