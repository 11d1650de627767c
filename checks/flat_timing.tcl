# Flat timing across the hierarchy: the top's final netlist with all four partitions' own
# netlists and parasitics, functional mode, setup at the slow corner and hold at the fast one
# Run in OpenSTA, which keeps the hierarchy that read_spef -path needs: TOP_NETLIST= PARTITION_NETLIST= TOP_SPEF= PARTITION_SPEF= SDC= REPORT=
#   SLOW_LIBS= FAST_LIBS= MACRO_LIBS=   sta -no_init -exit checks/flat_timing.tcl
# Prints its figures and ends in "flat PASS" or "flat FAIL"; exits 1 on a failure.

set partitions { u_part0 u_part1 u_part2 u_part3 }

define_corners slow fast
foreach corner { slow fast } {
  foreach lib $::env([string toupper $corner]_LIBS) { read_liberty -corner $corner $lib }
  # The macros have a typical view only, so both corners share it
  foreach lib $::env(MACRO_LIBS) { read_liberty -corner $corner $lib }
}

read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bqu_top

foreach corner { slow fast } {
  read_spef -corner $corner $::env(TOP_SPEF)
  foreach instance $partitions {
    read_spef -corner $corner -path $instance $::env(PARTITION_SPEF)
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

# Slack in the libraries' unit, ps
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
set setup_tns [total_negative_slack -max -corner slow]

set report [open $::env(REPORT) w]
puts $report [format "flat_setup_wns_ps %.1f" $setup]
puts $report [format "flat_setup_tns_ps %.1f" $setup_tns]
puts $report [format "flat_hold_wns_ps %.1f" $hold]
close $report
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -digits 1 > [file rootname $::env(REPORT)]_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
  -digits 1 > [file rootname $::env(REPORT)]_hold_paths.txt

set failures 0
foreach { name value } [list setup $setup hold $hold] {
  set ok [expr { $value >= 0 }]
  if { !$ok } { incr failures }
  puts [format "%-4s flat_%-8s %.1f ps" [expr { $ok ? "pass" : "FAIL" }] $name $value]
}
puts "flat [expr { $failures ? "FAIL" : "PASS" }]"
if { $failures } { exit 1 }
