# Clock insertion and skew between launching and capturing registers, with propagated clocks
set check_name [file rootname [file tail [info script]]]
set flat [expr { [info exists ::env(FLAT)] && $::env(FLAT) }]
set skew_target $::env(SKEW_TARGET_PS)
set mode $::env(MODE)
set clocks $::env(CLOCKS)
set report_dir [file dirname $::env(FIGURES)]

if { $flat } {
  # The top with its partitions' own netlists and parasitics, as the flat timing check builds it
  set def_file "flat netlists"
  source [file join [file dirname [info script]] verdict.tcl]
  proc flat_design_failed { text } {
    item references 0 $text
    finish
  }
  source [file join [file dirname [info script]] .. flat_design.tcl]
  set parasitics "SPEF of the top and of each partition"
  set report_name ${level}_flat
  set blocks {}
  set tree 1
} else {
  source [file join [file dirname [info script]] common.tcl]
  set partitions {}
  set blocks {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { [$master isBlock] } { lappend blocks [$master getName] }
    }
  }
  set report_name $level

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
}

# A level that places hardened blocks sees only their clock pins, which its tree clocks early
# on purpose to make up for the blocks' own trees, so its skew is judged on the flat design.
set judge_skew [expr { $flat || ![info exists ::env(BLOCK_LEF)] || $::env(BLOCK_LEF) eq "" }]

# Reports go to files and are read back; a block that is not found fails its clock
set skew_file $report_dir/${report_name}_clocks_${mode}_skew.txt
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

# Insertion of each clock pin: its rising arrival midway between early and late, as the port
# budgets take it. The smallest early and the largest late arrival differ by the 5% derates on
# the whole tree as well, which no path sees, since the common part of the tree cancels.
proc insertion { clock } {
  global partitions level blocks
  set groups {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    with_output_to_variable text [list report_arrival -digits 2 $pin]
    if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } { continue }
    set name [get_full_name $pin]
    set group $level
    if { [regexp {^([^/]+)/} $name -> instance] && $instance in $partitions } { set group partitions }
    if { [get_name [get_lib_cells -of_objects [$pin instance]]] in $blocks } { set group macros_and_blocks }
    dict lappend groups $group [list [expr { ($early + $late) / 2 }] $name]
  }
  return $groups
}

set skew_blocks [clock_blocks $skew_file]
set figures {}
foreach clock $clocks {
  if { [llength [get_clocks -quiet $clock]] == 0 } {
    item $clock 0 "no clock $clock in mode $mode"
    continue
  }
  set registers [llength [all_registers -clock $clock -clock_pins]]

  # The timer's skew adds the uncertainty; the figure is the latency difference less CRPR
  set setup_skew {}
  set hold_skew {}
  set parts 0.0
  set pair ""
  set setup_pair ""
  set hold_pair ""
  if { [dict exists $skew_blocks $clock] } {
    foreach line [dict get $skew_blocks $clock] {
      if { [regexp {^\s*(-?[\d.]+)\s+(source latency|target latency|CRPR)\s*(\S*)} $line -> value kind pin] } {
        set parts [expr { $parts + $value }]
        if { $kind ne "CRPR" } { lappend pair $pin }
      }
      if { [regexp {^\s*(-?[\d.]+)\s+setup skew} $line] } {
        lappend setup_skew $parts
        set setup_pair $pair
        set parts 0.0
        set pair ""
      }
      if { [regexp {^\s*(-?[\d.]+)\s+hold skew} $line] } {
        lappend hold_skew [expr { -$parts }]
        set hold_pair $pair
        set parts 0.0
        set pair ""
      }
    }
  }
  set groups [insertion $clock]
  if { $registers == 0 || [dict size $groups] == 0 || [llength $setup_skew] == 0 || [llength $hold_skew] == 0 } {
    item $clock 0 "$registers register clock pins; arrivals or skew report for $clock not found"
    continue
  }

  foreach group [lsort [dict keys $groups]] {
    set sorted [lsort -real -index 0 [dict get $groups $group]]
    lassign [lindex $sorted 0] low low_pin
    lassign [lindex $sorted end] high high_pin
    item ${clock}_insertion 1 [format "%s: %d clock pins, %.1f ps at %s to %.1f ps at %s" \
      $group [llength $sorted] $low $low_pin $high $high_pin]
    dict set figures ${clock}_${group}_insertion_min_ps $low
    dict set figures ${clock}_${group}_insertion_max_ps $high
  }

  set worst_setup [tcl::mathfunc::max {*}$setup_skew]
  set worst_hold [tcl::mathfunc::max {*}$hold_skew]
  set text [format "setup %.1f ps (%s to %s), hold %.1f ps (%s to %s)" \
    $worst_setup {*}$setup_pair $worst_hold {*}$hold_pair]
  if { $judge_skew } {
    item ${clock}_skew [expr { $tree && $worst_setup <= $skew_target }] "$text; setup at most $skew_target"
  } else {
    item ${clock}_skew 1 "$text; to the blocks' clock pins, so not judged here"
  }
  dict set figures ${clock}_setup_skew_ps $worst_setup
  dict set figures ${clock}_hold_skew_ps $worst_hold
}
item parasitics 1 "mode $mode, slow corner, $parasitics"

write_figures $figures
finish
