# ============================================================================
# 5_1_grt.tcl  Global route, repair on routed wires, antennas
# ============================================================================

source flow/common/read_views.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
read_db $results/4_1_cts.odb
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]

if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# ----------------------------------------------------------------------------
# First route
# ----------------------------------------------------------------------------

global_route -congestion_iterations 100 -congestion_report_file $reports/5_1_congestion.rpt \
  -verbose

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
# The scan enable tree is repaired with its case analysis lifted, as at
# placement.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
# A margin just under zero repairs the failing ends alone. The tree stage
# padded every end already, and padding them again on routed wires added
# 860 buffers where one end failed.
repair_timing -hold -hold_margin -0.1 -max_buffer_percent 30
detailed_placement
check_placement -verbose
source flow/common/check_supplies.tcl

# ----------------------------------------------------------------------------
# Final route and antennas
# ----------------------------------------------------------------------------

global_route -congestion_iterations 100 -congestion_report_file $reports/5_1_congestion.rpt \
  -guide_file $results/5_1_grt.guide -verbose

# The kit's LEF has no antenna rules, so the check is expected to be empty.
# Any finding is repaired with metal jumpers, since the kit has no diode.
with_output_to_variable antenna_log {
  check_antennas -report_file $reports/5_1_antenna.rpt
}
puts -nonewline $antenna_log
if {[regexp {Found (\d+) net violations} $antenna_log -> antenna_nets] && $antenna_nets > 0} {
  repair_antennas -jumper_only
  global_route -start_incremental
  global_route -end_incremental
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set stage 5_1_grt
source flow/common/report_figures.tcl

# Detailed routing is worth its time only on a route without overflow, which
# global_route has already enforced, and with setup nearly met.
set route_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$route_wns < -$::env(ROUTE_WNS_LIMIT_PS)} {
  utl::error FLW 20 [format "worst setup slack on the global route is %.1f ps, below the -%s ps allowed" \
    $route_wns $::env(ROUTE_WNS_LIMIT_PS)]
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $results/5_1_grt.odb
write_def $results/5_1_grt.def
