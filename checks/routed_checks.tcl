# Routed design: constraints, macros, supplies, routing, router DRC and slack
# Run in OpenROAD: LEVEL=bqu_partition|bqu_top DEF=6_final.def REPORTS=build/LEVEL/reports
#   SDC_MODE=func [BLOCK_LEF=...] [BLOCK_LIB=...] [SDC_ONLY=0|1]
#   openroad -exit checks/routed_checks.tcl
# Each mode needs a session of its own, since the timer keeps one set of constraints; with
# SDC_ONLY the layout items are left to the run of another mode.
# Prints one line per item, "pass|FAIL ITEM FIGURE (BOUND) text", and ends in "routed PASS" or
# "routed FAIL"; exits 1 on a failure.

set level $::env(LEVEL)
set reports $::env(REPORTS)
set failures 0
set lines {}

proc item { name ok figure text } {
  global failures lines
  set verdict [expr { $ok ? "pass" : "FAIL" }]
  if { !$ok } { incr failures }
  lappend lines [format "%-4s %-26s %s %s" $verdict $name $figure $text]
}


# Views and design
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor { R L SL } { read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
if { [info exists ::env(BLOCK_LEF)] } { read_lef $::env(BLOCK_LEF) }
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*] {
  if { ![string match *SRAM* $lib] && ![string match *FAKE* $lib] } { read_liberty $lib }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if { [info exists ::env(BLOCK_LIB)] } { read_liberty $::env(BLOCK_LIB) }
read_def $::env(DEF)
set block [ord::get_db_block]

# Constraints of every mode: names that match nothing, and endpoints left unconstrained
set ::clock_tree_built 1
foreach mode [list $::env(SDC_MODE)] {
  set sdc constraints/$level/$mode.sdc
  # Names that match nothing are warned of in the log, which the make target reads: the
  # constraints' own budget procedures capture output, so it can't be captured here.
  puts "sdc: reading $sdc"
  if { [catch { read_sdc $sdc } error] } {
    item sdc_$mode 0 "1 (at most 0)" "constraint files that do not read: $sdc: $error"
    continue
  }
  puts "sdc: read $sdc"
  set output ""
  # Shift and capture time only the scan paths: the functional D pins are cut by case
  # analysis there, and the sign-off configuration gives the ports their budgets
  if { $mode in {shift capture} } {
    puts "note unconstrained_$mode not judged: scan modes leave functional endpoints untimed"
    continue
  }
  sta::with_output_to_variable output { check_setup -verbose -unconstrained_endpoints }
  set names [lmap name [regexp -all -inline -line {^  \S+$} $output] { string trim $name }]
  # The first stages of the reset synchronizers take the raw pins, which the constraints bound
  # by set_max_delay alone, as asynchronous inputs; the timer counts these as unconstrained
  set synchronizers [lsearch -all -inline -glob $names *stage1_q*]
  set names [lsearch -all -inline -not -glob $names *stage1_q*]
  if { [llength $synchronizers] > 0 } {
    puts "note unconstrained_$mode: [llength $synchronizers] synchronizer first stages bounded by set_max_delay"
  }
  item unconstrained_$mode [expr { [llength $names] == 0 }] "[llength $names] (at most 0)" \
    "unconstrained endpoints [lrange $names 0 4]"
}

if { [info exists ::env(SDC_ONLY)] && $::env(SDC_ONLY) } {
  foreach line $lines { puts $line }
  puts "routed [expr { $failures ? "FAIL" : "PASS" }] ($failures failed)"
  if { $failures } { exit 1 }
  exit 0
}

# Macros: placed and fixed, inside the die, on no other macro
set die [$block getDieArea]
set macros {}
set bad_macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  lappend macros $inst
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } { lappend bad_macros "[$inst getName]:[$inst getPlacementStatus]" }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    lappend bad_macros "[$inst getName]:outside"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend bad_macros "[[lindex $macros $i] getName]:overlaps"
    }
  }
}
item macros [expr { [llength $bad_macros] == 0 }] "[llength $bad_macros] (at most 0)" \
  "faults of [llength $macros] macros: [lrange $bad_macros 0 4]"

# Supplies: every cell and macro joined to VDD and VSS
set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
item supplies [expr { [llength $unpowered] == 0 }] "[llength $unpowered] (at most 0)" \
  "supply pins unconnected [lrange $unpowered 0 4]"

# Routing: every signal net with two pins or more has wires
set unrouted {}
set nets 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } { continue }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } { continue }
  incr nets
  if { [$net getWire] eq "NULL" } { lappend unrouted [$net getName] }
}
item routing [expr { [llength $unrouted] == 0 }] "[llength $unrouted] (at most 0)" \
  "unrouted of $nets nets [lrange $unrouted 0 4]"

# Router DRC of the final check, and slack of the final extraction. A missing report gives a
# line with no figure, which CI never takes as listed.
set drc_file $reports/final_drc.rpt
if { ![file exists $drc_file] } {
  item drc 0 "" "$drc_file missing"
} else {
  set file [open $drc_file]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
  item drc [expr { $violations == 0 }] "$violations (at most 0)" "router DRC violations"
}
set summary_file $reports/final_summary.txt
if { ![file exists $summary_file] } {
  item slack 0 "" "$summary_file missing"
} else {
  set file [open $summary_file]
  set text [read $file]
  close $file
  if { ![regexp {setup_wns_ps (\S+)} $text -> setup] || ![regexp {hold_wns_ps (\S+)} $text -> hold] } {
    item slack 0 "" "no slack lines in $summary_file"
  } else {
    item setup [expr { $setup >= 0 }] "$setup ps (at least 0)" "worst setup slack of the final extraction"
    item hold [expr { $hold >= 0 }] "$hold ps (at least 0)" "worst hold slack of the final extraction"
  }
}

foreach line $lines { puts $line }
puts "routed [expr { $failures ? "FAIL" : "PASS" }] ($failures failed)"
if { $failures } { exit 1 }
