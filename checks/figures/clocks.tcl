# Clock skew and insertion delay at the registers, with propagated clocks
set check_name [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
set clocks $::env(CLOCKS)
set skew_target [expr { [info exists ::env(SKEW_TARGET_PS)] ? $::env(SKEW_TARGET_PS) : 50.0 }]
set report_dir [file dirname $::env(FIGURES)]

lassign [clock_network_fanout] fanout fanout_net clock_nets
set tree [expr { $clock_nets > 0 && $fanout <= $tree_max_fanout }]
item clock_tree $tree \
  "largest clock net $fanout_net drives $fanout sinks (a built tree keeps each at $tree_max_fanout or fewer)"

read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if { [info exists ::env(SPEF)] && [file exists $::env(SPEF)] } {
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Reports go to files and are read back; a block that is not found fails its clock
set latency_file $report_dir/${level}_clocks_${mode}_latency.txt
set skew_file $report_dir/${level}_clocks_${mode}_skew.txt
report_clock_latency -digits 1 > $latency_file
report_clock_skew -setup -digits 1 > $skew_file
report_clock_skew -hold -digits 1 >> $skew_file

proc clock_blocks { path } {
  set in [open $path]
  set blocks {}
  set name ""
  foreach line [split [read $in] \n] {
    if { [regexp {^Clock (\S+)} $line -> name] } { continue }
    if { $name ne "" } { dict lappend blocks $name $line }
  }
  close $in
  return $blocks
}

set latency_blocks [clock_blocks $latency_file]
set skew_blocks [clock_blocks $skew_file]
set figures {}
foreach clock $clocks {
  if { [llength [get_clocks -quiet $clock]] == 0 } {
    item $clock 0 "no clock $clock in mode $mode"
    continue
  }
  set registers [llength [all_registers -clock $clock -clock_pins]]
  set low {}
  set high {}
  set spread {}
  if { [dict exists $latency_blocks $clock] } {
    foreach line [dict get $latency_blocks $clock] {
      if { [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> min max] } {
        lappend low $min
        lappend high $max
      }
      if { [regexp {^\s*(-?[\d.]+)\s+skew\s*$} $line -> value] } { lappend spread $value }
    }
  }
  # The timer's skew adds the uncertainty; the figure is the latency difference less CRPR
  set setup_skew {}
  set hold_skew {}
  set parts 0.0
  if { [dict exists $skew_blocks $clock] } {
    foreach line [dict get $skew_blocks $clock] {
      if { [regexp {^\s*(-?[\d.]+)\s+(source latency|target latency|CRPR)} $line -> value] } {
        set parts [expr { $parts + $value }]
      }
      if { [regexp {^\s*(-?[\d.]+)\s+setup skew} $line] } {
        lappend setup_skew [expr { abs($parts) }]
        set parts 0.0
      }
      if { [regexp {^\s*(-?[\d.]+)\s+hold skew} $line] } {
        lappend hold_skew [expr { abs($parts) }]
        set parts 0.0
      }
    }
  }
  if { $registers == 0 || [llength $low] == 0 || [llength $setup_skew] == 0 } {
    item $clock 0 "$registers register clock pins; latency or skew report for $clock not found"
    continue
  }
  set min_latency [tcl::mathfunc::min {*}$low]
  set max_latency [tcl::mathfunc::max {*}$high]
  set worst_skew [tcl::mathfunc::max {*}$setup_skew {*}$hold_skew]
  item $clock [expr { $tree && $worst_skew <= $skew_target }] \
    [format "%d register clock pins, insertion %.1f to %.1f ps, spread %.1f ps, skew on paths %.1f ps setup and %.1f ps hold (at most %.1f)" \
      $registers $min_latency $max_latency [tcl::mathfunc::max {*}$spread] \
      [tcl::mathfunc::max {*}$setup_skew] [expr { [llength $hold_skew] ? [tcl::mathfunc::max {*}$hold_skew] : 0 }] $skew_target]
  dict set figures ${clock}_insertion_min_ps $min_latency
  dict set figures ${clock}_insertion_max_ps $max_latency
  dict set figures ${clock}_skew_ps $worst_skew
}
item parasitics 1 "mode $mode, slow corner, $parasitics"

write_figures $figures
finish
