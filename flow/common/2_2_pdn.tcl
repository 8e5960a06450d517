# ============================================================================
# 2_2_pdn.tcl  Tap cells and power grid
# ============================================================================

source flow/common/read_views.tcl

set results $::env(RESULTS_DIR)
read_db $results/2_1_floorplan.odb
source flow/common/read_constraints.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# A 25 um step keeps every cell within 12.5 um of a tap along its row.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 1.0 -halo_width_y 1.0

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
source $::env(LEVEL_DIR)/pdn.tcl
pdngen

source flow/common/check_supplies.tcl
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $results/2_2_pdn.odb
write_def $results/2_2_pdn.def
