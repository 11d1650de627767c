# Views, corners and the design of one stage
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
source $::env(FLOW_DIR)/settings/$level.tcl

define_corners slow fast
foreach corner { slow fast } libs [list $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
  foreach lib $libs { read_liberty -corner $corner $lib }
  # The macros have a typical view only, so both corners share it
  foreach lib $::env(MACRO_LIBS) { read_liberty -corner $corner $lib }
}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

# A hardened block comes as its abstract and, once written, its timing model
foreach block $blocks {
  read_lef $::env(BLOCK_VIEWS)/$block.lef
  # Until a fast model exists, the slow one stands in at both corners
  foreach corner { slow fast } {
    foreach view [list ${block}_$corner ${block}_slow] {
      if { [file exists $::env(BLOCK_VIEWS)/$view.lib] } {
        read_liberty -corner $corner $::env(BLOCK_VIEWS)/$view.lib
        break
      }
    }
  }
}

if { $input_db eq "" } {
  read_verilog $level_dir/1_synth.v
  link_design $level
} else {
  read_db $level_dir/$input_db
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives the supply layers above M7 no resistance, which stops drop analysis
foreach { layer resistance } $supply_layer_rc { set_layer_rc -layer $layer -resistance $resistance }
set_dont_use $::env(DONT_USE)
# A level may free delay cells for hold repair, and for it alone: free for every repair, they
# became repair_design's wire-length buffers on T44's placement (six HB1xp67 in a row on a table
# macro's read data, -121.5 ps)
proc with_hold_cells { script } {
  global hold_cells
  if { [info exists hold_cells] } { unset_dont_use $hold_cells }
  uplevel 1 $script
  if { [info exists hold_cells] } { set_dont_use $hold_cells }
}
