# Synthesis of one level, driven by tools/flow.mk
proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } { return [string trim $::env($name)] }
  return $default
}

set out $::env(LEVEL_DIR)
set_thread_count [setting THREADS 8]

# Libraries: standard cells first, since the first file sets the units, macros last
read_liberty -dont_use [setting DONT_USE] {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}[setting MACRO_LEFS]
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Registers stay as written, so that the sign-off check of the RTL can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set options {}
foreach parameter [setting PARAMETERS] { lappend options -parameter $parameter }
foreach module [setting BLACKBOXES] { lappend options -blackbox $module }
read_rtl -top $::env(DESIGN) {*}$options {*}$::env(RTL_FILES)
link_design

# Cells that the RTL places (clock gates, clock muxes, the test-mode buffer) stay as written
set placed [get_cells -quiet -hierarchical -filter "is_hierarchical == false" {*.u_cell *.u_select_inv *.u_test_mode_buf}]
if { [llength $placed] } { set_dont_touch $placed }

# The constraints source the sign-off port budget helper from its own folder
read_sdc -read_dir [setting SDC_HELPER_DIR /opt/signoff] $::env(SDC)
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/1_synth.stages

report_results > $out/reports/synth_results.txt
report_estimate -path_count 4 > $out/reports/synth_estimate.txt
report_cell_usage -flat > $out/reports/synth_cells.txt
report_self_check > $out/reports/synth_self_check.txt
write_register_record $out/1_synth.registers.tsv
write_netlist $out/1_synth.v
