# ============================================================================
# pdn.tcl  C0 top grid: slot-aligned M8 straps over the slices
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.216 -pitch 4.320 -offset 1.080
add_pdn_stripe -grid core -layer M8 -width 0.700 -spacing 1.160 -pitch 7.44 -offset 0.63
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 5.2 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices
#
# The floorplan script places the port-bus pins on the M6 tracks that these
# straps leave free, and writes the strap settings it used. Each net's
# straps stand 5.58 um apart, so that the drop along a slice's M5 strap
# between two stacks stays within the slice's share, and the pair at the
# slice's middle row, where the drop analysis feeds the slice's current,
# stays where A0 has it.
source $::env(RESULTS_DIR)/2_1_grid.tcl
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tfu_slice
add_pdn_stripe -grid slices -layer M8 -width $slice_strap_width -spacing $slice_strap_space \
  -pitch $slice_strap_pitch -offset $slice_strap_offset

# One strap of one net at each end of the slice, so that no M5 strap end
# runs more than 2.49 um past its last stack.
foreach end $slice_strap_ends {
  lassign $end net centre
  add_pdn_stripe -grid slices -layer M8 -width $slice_strap_width -pitch 200.0 \
    -offset $centre -nets $net
}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch {0.114 0.114}

# Spine memories
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
