# Global routing, repair on its parasitics, and the guides for the router
set input_db 5_cts.odb
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach { layer adjustment } $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Fewer tracks over one side's table macros and their corridors, as one band per column of
# stacked macros
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_middle [expr { ([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2 }]
if { ![info exists corridor_route_adjustments] } { set corridor_route_adjustments {} }
foreach { side layer adjustment } $corridor_route_adjustments {
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $regfile_master } { continue }
    set box [$inst getBBox]
    set east [expr { [$box xMin] > $die_middle }]
    if { $east != ($side eq "east") } { continue }
    set corridor [expr { round($regfile_corridor * $dbu) }]
    set x0 [expr { $east ? [$box xMin] : [$box xMin] - $corridor }]
    set x1 [expr { $east ? [$box xMax] + $corridor : [$box xMax] }]
    lappend boxes [list $x0 [$box yMin] $x1 [$box yMax]]
  }
  set bands {}
  foreach box [lsort -integer -index 1 $boxes] {
    lassign [lindex $bands end] x0 y0 x1 y1
    if { [llength $bands] > 0 && [lindex $box 0] == $x0 && [lindex $box 1] == $y1 } {
      lset bands end 3 [lindex $box 3]
    } else {
      lappend bands $box
    }
  }
  foreach band [lreverse $bands] {
    set band [lmap value $band { expr { $value / double($dbu) } }]
    puts "grt: $layer adjusted by $adjustment over the $side table macros and corridor $band"
    set_global_routing_region_adjustment $band -layer $layer -adjustment $adjustment
  }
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
