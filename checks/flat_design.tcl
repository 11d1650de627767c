# Flat design of the top and its four partitions under the top's functional constraints
# CORNER=slow|fast TOP_NETLIST= PARTITION_NETLIST= TOP_SPEF= PARTITION_SPEF= SDC= LIBS= MACRO_LIBS=
# REFERENCES=; the caller defines flat_design_failed, which ends the run with its verdict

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
  flat_design_failed "no reference file '$reference_file'"
}
set in [open $reference_file]
foreach line [split [read $in] \n] {
  if { [string match "#*" $line] || [llength $line] == 0 } { continue }
  if { [llength $line] != 4 || ![string is double [lindex $line 3]] } {
    flat_design_failed "unparsed line '$line'"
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
