# ============================================================================
# pdn.tcl  Slice grid: M1 and M2 rails, M5 straps, macro joins
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 takes only widths of 0.024 + k x 0.096 um.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.216 -pitch 4.320 -offset 1.080

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Macros carry VDD and VSS as M4 bars across their full width.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
