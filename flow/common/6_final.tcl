# ============================================================================
# 6_final.tcl  Fill, final database and extracted timing at both corners
# ============================================================================

source flow/common/read_views.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
# C0 ends its route with the port-track stage.
set route_db [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "5_2_drt"}]
read_db $results/$route_db.odb
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only. Decap cells placed after routing can break spacing to
# the wires already there.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
source flow/common/check_supplies.tcl

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog $results/6_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
set stage 6_final
source flow/common/report_figures.tcl
