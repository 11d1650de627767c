# A level as a block of the level above: abstract LEF and a timing model of one corner
# (stage views_CORNER), or the constraints of one mode written out whole (stage sdc_MODE).
# Each corner is written in a session of its own, because with several corners loaded the
# model takes the slow clock-to-output at every corner. The views' own constraints leave out
# port drivers, loads and derates, which the level above applies.
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
regexp {^(views|sdc)_(.*)$} $::env(STAGE) -> kind name
set corner [expr { $kind eq "views" ? $name : "slow" }]
set source_stage $::env(ABSTRACT_SOURCE)
source $::env(FLOW_DIR)/settings/$level.tcl

define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) { read_liberty -corner $corner $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty -corner $corner $lib }
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

# Hardened blocks by their own views of the same corner, never another corner's
foreach block $blocks {
  read_lef $::env(BLOCK_VIEWS)/$block.lef
  read_liberty -corner $corner $::env(BLOCK_VIEWS)/${block}_$corner.lib
}
read_db $level_dir/$source_stage.odb

if { $source_stage ne "4_place" } { set ::clock_tree_built 1 }

# Timing sees extracted wires only through SPEF: the final stage's own extraction is read
# back here. Extracted and not read, the model held no wires at all, and at the fast corner
# it gave the partition's clock tree 106 to 115 ps where the wired tree takes about 150.
proc read_wires { level_dir source_stage } {
  if { $source_stage eq "6_final" } {
    read_spef $level_dir/6_final.spef
  } else {
    estimate_parasitics -placement
  }
}

set views $::env(VIEWS_DIR)
file mkdir $views

if { $kind eq "sdc" } {
  # Mode constraints, read after the wires so that the port budgets count from the routed
  # clock arrival
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_wires $level_dir $source_stage
  read_sdc [file join [file dirname $::env(SDC)] $name.sdc]
  write_sdc -no_timestamp $views/${level}_$name.sdc
} else {
  # Abstract and timing model
  read_sdc [file join [file dirname $::env(SDC)] views.sdc]
  source $::env(PLATFORM_DIR)/setRC.tcl
  if { $corner eq "slow" } {
    # The grid stage gives the supply pins only where the straps meet the die's edge. The
    # straps on these layers become pin shapes too, so that the bumps above find them.
    set block [ord::get_db_block]
    foreach net [$block getNets] {
      if { $::env(SUPPLY_PIN_LAYERS) eq "" || [$net getSigType] ni {POWER GROUND} } continue
      set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if { [$box isVia] || [[$box getTechLayer] getName] ni $::env(SUPPLY_PIN_LAYERS) } continue
          odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
      $pin setPlacementStatus FIRM
    }
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
  }
  read_wires $level_dir $source_stage
  write_timing_model -corner $corner -library_name ${level}_$corner $views/${level}_$corner.lib
}
