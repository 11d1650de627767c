# Global routing, repair on its parasitics, and the guides for the router
set input_db 5_cts.odb
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach { layer adjustment } $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set stage $::env(STAGE)

# A small overflow is left to the detailed router, whose faults the routed check counts
global_route -congestion_iterations 50 -verbose -allow_congestion \
  -congestion_report_file $level_dir/reports/${stage}_congestion.rpt

# Repair on global-route parasitics, then route the touched nets again. The constraints are read
# again on those parasitics: the port budgets count from the register nearest the mean clock
# arrival, and the one picked on placement's estimate sat 13 ps after the routed mean on run T29,
# whose west stream inputs then read 145 ps short.
global_route -start_incremental
estimate_parasitics -global_routing
if { $reread_constraints } { read_sdc $::env(SDC) }
repair_design
repair_timing -setup -setup_margin $setup_margin
with_hold_cells { repair_timing -hold -hold_margin $hold_margin }
detailed_placement
check_placement
global_route -end_incremental -allow_congestion -congestion_report_file $level_dir/reports/${stage}_congestion_final.rpt

write_guides $level_dir/6_1_grt.guide
write_db $level_dir/6_1_grt.odb

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report.tcl
