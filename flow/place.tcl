# Placement: global placement, scan stitching, repair and legalization
set input_db 3_pdn.odb
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal [join $signal_layers -]
# Clock wires will run on M5 and above, not at the platform's average
set_wire_rc -clock -layer M5

# A buffer at every switching port, so that the port's wire and load end at one known cell
buffer_ports

global_placement -timing_driven -routability_driven -density $place_density

source $::env(FLOW_DIR)/scan_stitch.tcl
detailed_placement

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

write_db $level_dir/4_place.odb
write_def $level_dir/4_place.def
write_verilog $level_dir/4_place.v

source $::env(FLOW_DIR)/report.tcl
