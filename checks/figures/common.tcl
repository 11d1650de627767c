# Views, design and verdict helpers shared by the figure checks
set def_file $::env(DEF)
source [file join [file dirname [info script]] verdict.tcl]

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

# Physical views
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
if { [info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne "" } { read_lef $::env(BLOCK_LEF) }

if { [info exists ::env(TIMING_LIBS)] } {
  foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
}

if { ![file exists $def_file] } {
  puts "FAIL design                     $def_file does not exist"
  puts "$check_name $level FAIL (no design)"
  exit 1
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Logic cells: no blocks, macros, taps, end caps, fill or decaps
proc is_logic_cell { master } {
  if { [$master isBlock] } { return 0 }
  if { [$master getType] ni { CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL } } { return 0 }
  set name [$master getName]
  if { [string match "FILLER*" $name] || [string match "DECAP*" $name] || [string match "TAPCELL*" $name] } { return 0 }
  return 1
}

proc cell_area { master } {
  global dbu
  return [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
}

# A clock tree is taken as built when no net that reaches a register's clock pin has more
# sinks than a tree's leaf would (TREE_MAX_FANOUT); before the tree, a root net drives thousands.
proc clock_network_fanout {} {
  global block
  set worst 0
  set worst_net ""
  set seen {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } { continue }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ne "CLOCK" || ![$iterm isInputSignal] } { continue }
      set net [$iterm getNet]
      if { $net eq "NULL" || [dict exists $seen [$net getName]] } { continue }
      dict set seen [$net getName] 1
      set sinks 0
      foreach other [$net getITerms] {
        if { [$other isInputSignal] } { incr sinks }
      }
      if { $sinks > $worst } {
        set worst $sinks
        set worst_net [$net getName]
      }
    }
  }
  return [list $worst $worst_net [dict size $seen]]
}
set tree_max_fanout [expr { [info exists ::env(TREE_MAX_FANOUT)] ? $::env(TREE_MAX_FANOUT) : 100 }]
