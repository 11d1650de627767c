# Flat timing across the hierarchy: the top's final netlist with all four partitions' own
# netlists and parasitics, functional mode, one corner a session: setup at the slow corner, hold
# at the fast one. It runs in the layout tool, which keeps every SPEF that read_spef -path
# brings. The open timer kept only the last SPEF read for a corner, so the top and three
# partitions were timed without wires, and hold into every partition's SRAMs read -36.8 ps where
# the wired path reads +31.8 ps (run T17 with P7).
# CORNER=slow|fast TOP_NETLIST= PARTITION_NETLIST= TOP_SPEF= PARTITION_SPEF= SDC= REPORT= LIBS=
# MACRO_LIBS=; prints its figure and ends in "flat CORNER PASS" or "flat CORNER FAIL", and
# exits 1 on a failure.

set partitions { u_part0 u_part1 u_part2 u_part3 }
set corner $::env(CORNER)

define_corners $corner
foreach lib $::env(LIBS) { read_liberty -corner $corner $lib }
# The macros have a typical view only, which stands in at both corners
foreach lib $::env(MACRO_LIBS) { read_liberty -corner $corner $lib }

read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bqu_top

read_spef -corner $corner $::env(TOP_SPEF)
foreach instance $partitions {
  read_spef -corner $corner -path $instance $::env(PARTITION_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

# Slack in the libraries' unit, ps
if { $corner eq "slow" } {
  set check setup
  set delay max
} else {
  set check hold
  set delay min
}
report_parasitic_annotation
set slack [worst_slack -$delay -corner $corner]
set total [total_negative_slack -$delay -corner $corner]

set report [open $::env(REPORT) w]
puts $report [format "flat_%s_wns_ps %.1f" $check $slack]
puts $report [format "flat_%s_tns_ps %.1f" $check $total]
close $report
report_checks -path_delay $delay -corner $corner -group_path_count 3 -format full_clock_expanded \
  -digits 1 > [file rootname $::env(REPORT)]_paths.txt

set ok [expr { $slack >= 0 }]
puts [format "%-4s flat_%-8s %.1f ps" [expr { $ok ? "pass" : "FAIL" }] $check $slack]
puts "flat $corner [expr { $ok ? "PASS" : "FAIL" }]"
if { !$ok } { exit 1 }
