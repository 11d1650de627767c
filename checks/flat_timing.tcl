# Flat timing across the hierarchy: the top's final netlist with all four partitions' own
# netlists and parasitics, functional mode, one corner a session: setup at the slow corner, hold
# at the fast one. It runs in the layout tool, which keeps every SPEF that read_spef -path
# brings. The open timer kept only the last SPEF read for a corner, so the top and three
# partitions were timed without wires, and hold into every partition's SRAMs read -36.8 ps where
# the wired path reads +31.8 ps (run T17 with P7).
# CORNER=slow|fast TOP_NETLIST= PARTITION_NETLIST= TOP_SPEF= PARTITION_SPEF= SDC= REPORT= LIBS=
# MACRO_LIBS= REFERENCES=; prints its figure and ends in "flat CORNER PASS" or "flat CORNER FAIL",
# and exits 1 on a failure.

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

# Port budgets against the top's own reference registers
# Flat, the mean clock arrival of the sign-off procedure takes in every partition register,
# which come about 90 ps later than the top's, and the west stream inputs then missed setup by
# 21.7 ps (run T17 with P7). The procedure is replaced, once the SDC has sourced it, by a look-up
# of the registers that the top's own timing picks (checks/flat_references.tcl).
set references {}
set latencies {}
set reference_file [expr { [info exists ::env(REFERENCES)] ? $::env(REFERENCES) : "" }]
if { $reference_file eq "" || ![file readable $reference_file] } {
  puts "FAIL references   no reference file '$reference_file'"
  puts "flat $corner FAIL"
  exit 1
}
set in [open $reference_file]
foreach line [split [read $in] \n] {
  if { [string match "#*" $line] || [llength $line] == 0 } { continue }
  if { [llength $line] != 4 || ![string is double [lindex $line 3]] } {
    puts "FAIL references   unparsed line '$line'"
    puts "flat $corner FAIL"
    exit 1
  }
  lassign $line clock pin line_corner latency
  dict set references $clock $pin
  if { $line_corner eq $corner } { dict set latencies $clock $latency }
}
close $in

set reference_calls 0
proc top_reference { clock } {
  global references reference_calls
  set name [get_name [get_clocks $clock]]
  if { ![dict exists $references $name] } { error "no reference register for $name" }
  set pin [sta::find_pin [dict get $references $name]]
  if { $pin eq "NULL" || $pin eq "" } { error "no pin [dict get $references $name] in the flat design" }
  incr reference_calls
  return [list -clock $name -reference_pin $pin]
}
proc use_top_references { command code result op } {
  if { [lindex $command end] ne "/opt/signoff/sdc.tcl" } { return }
  rename ::at_mean_arrival {}
  interp alias {} ::at_mean_arrival {} top_reference
}
trace add execution source leave use_top_references

set ::clock_tree_built 1
read_sdc $::env(SDC)
trace remove execution source leave use_top_references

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
  set ok [expr { abs($flat_latency - $top_latency) <= $reference_tolerance }]
  if { !$ok } { incr reference_failures }
  puts [format "%-4s reference_%-8s %s at %.1f ps flat, %.1f ps in the top's own timing (within %.1f)" \
    [expr { $ok ? "pass" : "FAIL" }] $clock $pin_name $flat_latency $top_latency $reference_tolerance]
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
puts [format "%-4s flat_%-8s %.1f ps" [expr { $ok ? "pass" : "FAIL" }] $check $slack]
set ok [expr { $ok && $reference_failures == 0 }]
puts "flat $corner [expr { $ok ? "PASS" : "FAIL" }]"
if { !$ok } { exit 1 }
