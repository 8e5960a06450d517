# ============================================================================
# synth.tcl  Synthesis of one level at the slow corner
# ============================================================================

set design   $::env(DESIGN)
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells come first because the first library sets the time unit (ps).
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high [list $::env(TIE_HI) H] -low [list $::env(TIE_LO) L] -per_port

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(RESET_INPUTS)

foreach box $::env(BLACKBOXES) {
  read_rtl -blackbox $box
}
foreach parameter [expr {[info exists ::env(RTL_PARAMETERS)] ? $::env(RTL_PARAMETERS) : ""}] {
  read_rtl -parameter $parameter
}
read_rtl -top $design {*}$::env(RTL_FILES)

link_design
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# Instantiated clock gates stay as written, also where the enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -stages $results/1_synth_stages

write_netlist $results/1_synth.v

report_results                > $reports/1_synth_results.rpt
report_cell_usage             > $reports/1_synth_cells.rpt
report_estimate               > $reports/1_synth_estimate.rpt
report_checks -path_count 20  > $reports/1_synth_checks.rpt
