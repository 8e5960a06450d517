# ============================================================================
# pdn.tcl  Top grid: spine rails and M5, dense M8 and M9 mesh over the slices
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.216 -pitch 4.320 -offset 1.080

# A stack from M5 to M8 lands on M6 as tall as the M8 strap is wide, and M6
# may be at most 0.64 um tall (M6.W.2, 509 markers with 1.6 um straps). At
# 0.7 um the stack has six rows of cuts and lands 0.624 um of M6. Over the
# spine the M8 straps stand 7.44 um apart for each net, which blocks about as
# many M6 tracks at the stacks as the 1.6 um straps 16 um apart did.
add_pdn_stripe -grid core -layer M8 -width 0.700 -spacing 1.160 -pitch 7.44 -offset 0.63
# M9 feeds the M8 straps every 5.2 um for each net, so that the M8 run to the
# next M9 strap adds little.
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 5.2 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacks from M5 to M8 pass V6, whose default arrays stand 34 nm apart
# against a rule of 45 nm, and vias between M8 and M9 need 0.114 um between
# cuts. One pitch of 0.114 um serves every cut layer of the stacks.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices bring VDD and VSS as M5 straps, reached from M8 by via stacks.
#
# The drop analysis feeds a block's current into the middle of each of its
# pin straps, 64.8 um above the slice's lower edge, and the 0.216 um M5 strap
# (about 2.1 ohm/um) from there to the nearest via stack took most of the
# drop (36.5 mV with M8 straps 16 um apart, run 014). Over the slices the M8
# straps therefore stand 3.72 um apart for each net, and the gap between a
# VSS and a VDD strap is centred on that middle line (offsets count from the
# slice's lower edge).
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tfu_slice
add_pdn_stripe -grid slices -layer M8 -width 0.700 -spacing 1.160 -pitch 3.72 -offset 0.63
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch {0.114 0.114}

# Spine memories carry M4 bars.
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
