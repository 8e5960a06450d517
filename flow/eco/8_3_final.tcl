# ============================================================================
# 8_3_final.tcl  Fill, B0 database and extracted timing
# ============================================================================

source flow/common/read_views.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
read_db $results/8_2_route.odb
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The legalization took out the fillers under the new cells; the gaps it
# left are filled again.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
source flow/common/check_supplies.tcl

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db      $results/8_3_final.odb
write_def     $results/8_3_final.def
write_verilog $results/8_3_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/8_3_final.spef
read_spef $results/8_3_final.spef
set stage 8_3_final
source flow/common/report_figures.tcl
