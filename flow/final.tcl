# Fill, final netlist, DEF and parasitics
set input_db 6_3_eco.odb
source $::env(FLOW_DIR)/load.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)

# The half-density strips that kept room for hold buffers at the macro pins would stay
# unfilled, and their rows' n-wells would be cut off from the taps
foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }
filler_placement $fill_cells
check_placement
drt::check_drc -output_file $level_dir/reports/final_drc.rpt

write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" && ![[$inst getMaster] isBlock] } {
    lappend physical_only [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $level_dir/6_final.v

# Timing reads the extraction only through SPEF
set extract_options {}
if { [file exists $::env(FLOW_HOOKS)/extract_options.tcl] } { source $::env(FLOW_HOOKS)/extract_options.tcl }
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$extract_options
write_spef $level_dir/6_final.spef
read_spef $level_dir/6_final.spef
if { $reread_constraints } { read_sdc $::env(SDC) }
source $::env(FLOW_DIR)/report.tcl
