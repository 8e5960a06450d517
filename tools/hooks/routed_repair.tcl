# ============================================================================
# routed_repair.tcl  Timing repair on the detailed route
# ============================================================================

# Hold moved by up to 8 ps from the global-route estimate to extraction at
# the top. Each round extracts, repairs, routes what it touched and is taken
# back if it loses.
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
set route_args   [list -output_drc $::env(RESULTS_DIR)/reports/5_2_drc.rpt]

# Sign-off's extraction read the top's input hold paths about 4 ps worse than
# this one, so a level may ask for more than the 3 ps that the slice keeps.
set routed_hold_margin 3
if {[info exists ::env(ROUTED_HOLD_MARGIN_PS)]} {
  set routed_hold_margin $::env(ROUTED_HOLD_MARGIN_PS)
}
repair_routed_timing -setup_margin 5 -hold_margin $routed_hold_margin \
  -extract_args $extract_args -route_args $route_args

# The scan enable is held by case analysis, so its tree is left out of the
# slew repair above. A second pass mends its slew with the case analysis
# lifted, and without hold repair, which would pad every scan enable pin.
unset_case_analysis [get_ports scan_en]
repair_routed_timing -skip_hold -setup_margin 5 \
  -extract_args $extract_args -route_args $route_args
set_case_analysis 0 [get_ports scan_en]
