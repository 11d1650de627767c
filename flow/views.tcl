# The partition as a block of the top: abstract LEF and a slow-corner timing model. The
# fast and typical models come once the clock tree is built, each from a session of its own.
# The views' own constraints leave out port drivers, loads and derates, which the top applies
set views_sdc [file join [file dirname $::env(SDC)] views.sdc]
if { [file exists $views_sdc] } { set ::env(SDC) $views_sdc }
set input_db $::env(PARTITION_ABSTRACT_SOURCE).odb
source $::env(FLOW_DIR)/load.tcl

set views $::env(BLOCK_VIEWS)
file mkdir $views
write_abstract_lef -bloat_occupied_layers $views/$level.lef

estimate_parasitics -placement
write_timing_model -corner slow -library_name ${level}_slow $views/${level}_slow.lib
