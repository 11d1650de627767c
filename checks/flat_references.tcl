# Port references of the top's own timing, for the flat check to reuse
# CORNERS= LIBS_<corner>= PARTITION_LIB_<corner>= MACRO_LIBS= TOP_NETLIST= TOP_SPEF= SDC= REFERENCES=

set corners $::env(CORNERS)

# Top with the partitions as their timing views, as the top's sign-off reads it
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) { read_liberty -corner $corner $lib }
  foreach lib $::env(MACRO_LIBS) { read_liberty -corner $corner $lib }
  read_liberty -corner $corner $::env(PARTITION_LIB_$corner)
}
read_verilog $::env(TOP_NETLIST)
link_design bqu_top
foreach corner $corners { read_spef -corner $corner $::env(TOP_SPEF) }

set ::clock_tree_built 1
read_sdc $::env(SDC)

# Reference register of each clock and its latency at every corner, midway between early and
# late arrival, in ps
set failures 0
set out [open $::env(REFERENCES) w]
puts $out "# clock reference_pin corner latency_ps, written by checks/flat_references.tcl"
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if { $at < 0 } {
    puts [format "FAIL reference_%-12s no reference register" $clock]
    incr failures
    continue
  }
  set pin [lindex $words $at+1]
  set name [get_full_name $pin]
  foreach corner $corners {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
      puts [format "FAIL reference_%-12s no rising arrival at %s (%s)" $clock $name $corner]
      incr failures
      continue
    }
    set latency [expr { ($early + $late) / 2 }]
    puts $out [format "%s %s %s %.3f" $clock $name $corner $latency]
    puts [format "pass reference_%-12s %s at %.1f ps (%s)" $clock $name $latency $corner]
  }
}
close $out

puts "references [expr { $failures ? "FAIL" : "PASS" }]"
if { $failures } { exit 1 }
