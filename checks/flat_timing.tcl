# Flat timing across the hierarchy: the top's final netlist with all four partitions' own
# netlists and parasitics, functional mode, one corner a session: setup at the slow corner, hold
# at the fast one. It runs in the layout tool, which keeps every SPEF that read_spef -path
# brings. The open timer kept only the last SPEF read for a corner, so the top and three
# partitions were timed without wires, and hold into every partition's SRAMs read -36.8 ps where
# the wired path reads +31.8 ps (run T17 with P7).
# CORNER=slow|fast TOP_NETLIST= PARTITION_NETLIST= TOP_SPEF= PARTITION_SPEF= SDC= REPORT= LIBS=
# MACRO_LIBS= REFERENCES=; prints one line per item, "pass|FAIL ITEM FIGURE (BOUND) text", with the
# slack as setup_slow or hold_fast, ends in "flat CORNER PASS" or "flat CORNER FAIL", and exits 1 on
# a failure.

proc flat_design_failed { text } {
  puts "FAIL references   $text"
  puts "flat $::env(CORNER) FAIL"
  exit 1
}
source [file join [file dirname [info script]] flat_design.tcl]

# Slack in the libraries' unit, ps
if { $corner eq "slow" } {
  set check setup
  set delay max
} else {
  set check hold
  set delay min
}
report_parasitic_annotation

# The reference registers are clocked flat as in the top's own timing
set reference_tolerance 1.0
set reference_failures 0
if { $reference_calls == 0 } {
  puts "FAIL references   the constraints took no reference register from the top's list"
  incr reference_failures
}
dict for { clock pin_name } $references {
  if { ![dict exists $latencies $clock] } {
    puts "FAIL reference_$clock no latency at the $corner corner in $reference_file"
    incr reference_failures
    continue
  }
  set top_latency [dict get $latencies $clock]
  with_output_to_variable text [list report_arrival -digits 3 [sta::find_pin $pin_name]]
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    puts "FAIL reference_$clock no rising arrival at $pin_name"
    incr reference_failures
    continue
  }
  set flat_latency [expr { ($early + $late) / 2 }]
  set offset [expr { abs($flat_latency - $top_latency) }]
  set ok [expr { $offset <= $reference_tolerance }]
  if { !$ok } { incr reference_failures }
  puts [format "%-4s reference_%-8s %.1f ps (at most %.1f) between %s at %.1f ps flat and %.1f ps in the top's own timing" \
    [expr { $ok ? "pass" : "FAIL" }] $clock $offset $reference_tolerance $pin_name $flat_latency $top_latency]
}
set slack [worst_slack -$delay -corner $corner]
set total [total_negative_slack -$delay -corner $corner]

set report [open $::env(REPORT) w]
puts $report [format "flat_%s_wns_ps %.1f" $check $slack]
puts $report [format "flat_%s_tns_ps %.1f" $check $total]
close $report
report_checks -path_delay $delay -corner $corner -group_path_count 3 -format full_clock_expanded \
  -digits 1 > [file rootname $::env(REPORT)]_paths.txt

set ok [expr { $slack >= 0 }]
puts [format "%-4s %-17s %.1f ps (at least 0) worst %s slack across the hierarchy" \
  [expr { $ok ? "pass" : "FAIL" }] ${check}_$corner $slack $check]
set ok [expr { $ok && $reference_failures == 0 }]
puts "flat $corner [expr { $ok ? "PASS" : "FAIL" }]"
if { !$ok } { exit 1 }
