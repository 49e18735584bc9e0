lassign $argv out_dir
set sdc_files [lrange $argv 1 end]

set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
read_liberty $::env(STD_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Scan twins are swapped in after the floorplan, so synthesis maps to plain flops only.
set_dont_use $::env(DONT_USE_SYNTH)

# REGISTERS
# Registers are kept by name so that the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
foreach sdc $sdc_files {
  read_sdc -read_dir $::env(SDC_HELPER_DIR) $sdc
}

# A level may ask for other options of the build (SYNTH_OPTIONS, set in tools.mk); the others take the defaults.
set synth_options [expr {[info exists ::env(SYNTH_OPTIONS)] ? $::env(SYNTH_OPTIONS) : ""}]
synthesize {*}$synth_options -stages $out_dir/stages

# REPORTS
report_results > $out_dir/synth_results.txt
report_estimate > $out_dir/synth_estimate.txt
report_cell_usage > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
