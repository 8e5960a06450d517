# ============================================================================
# pdn.tcl  Top grid: spine rails and M5, M8 and M9 mesh over the slices
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.216 -pitch 4.320 -offset 1.080
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 16.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 16.0 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacks from M5 to M8 pass V6, whose default arrays stand 34 nm apart
# against a rule of 45 nm, and vias between M8 and M9 need 0.114 um between
# cuts. One pitch of 0.114 um serves every cut layer of the stacks.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices bring VDD and VSS as M5 straps, reached from M8 by via stacks.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tfu_slice
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.114 0.114}

# Spine memories carry M4 bars.
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
