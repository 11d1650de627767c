# The partition as a block of the top: abstract LEF and a timing model of one corner. Each
# corner is written in a session of its own, because with several corners loaded the model
# takes the slow clock-to-output at every corner. The views' own constraints leave out port
# drivers, loads and derates, which the top applies.
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
regexp {^views_(.*)$} $::env(STAGE) -> corner
set source_stage $::env(PARTITION_ABSTRACT_SOURCE)
source $::env(FLOW_DIR)/settings/$level.tcl

define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) { read_liberty -corner $corner $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty -corner $corner $lib }
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_db $level_dir/$source_stage.odb

if { $source_stage ne "4_place" } { set ::clock_tree_built 1 }
read_sdc [file join [file dirname $::env(SDC)] views.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl

set views $::env(BLOCK_VIEWS)
file mkdir $views
if { $corner eq "slow" } { write_abstract_lef -bloat_occupied_layers $views/$level.lef }

# Timing sees extracted wires only through SPEF: the final stage's own extraction is read
# back here. Extracted and not read, the model held no wires at all, and at the fast corner
# it gave the partition's clock tree 106 to 115 ps where the wired tree takes about 150.
if { $source_stage eq "6_final" } {
  read_spef $level_dir/6_final.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -corner $corner -library_name ${level}_$corner $views/${level}_$corner.lib
