# ============================================================================
# 5_2_drt.tcl  Detailed route
# ============================================================================

source flow/common/read_views.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
read_db $results/5_1_grt.odb
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/5_2_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}
check_antennas -report_file $reports/5_2_antenna.rpt

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $results/5_2_drt.odb
write_def $results/5_2_drt.def
