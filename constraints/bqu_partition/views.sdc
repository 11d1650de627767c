# bqu_partition, timing views for the top
# The views leave out port drivers, loads and derates. The timing model would count the clock
# pin's driver into every arc, and the top applies its own drivers, wires and derates to the
# block's arcs.
set constraints_dir [file dirname [info script]]
source $constraints_dir/core_clock.sdc

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shifting is off in functional use.
set_case_analysis 0 [get_ports scan_en]
