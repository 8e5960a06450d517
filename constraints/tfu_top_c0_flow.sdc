# ============================================================================
# tfu_top_c0_flow.sdc  C0 layout margins and pre-route transition target
# ============================================================================

# The layout flow alone reads this file, after the B0 constraints.
source [file join [file dirname [info script]] tfu_top_flow.sdc]

# Placement, tree and global-route repair work to the base revision's 150 ps.
# The flow's estimates before routing read long nets slower than extraction
# does: the base layout, repaired to 150 ps, had only its port nets over the
# slices and two hit inputs above 110 ps at sign-off (run 022), while the
# same repair held to 110 ps took about 3,400 more cells at placement (run
# 028). The routed repair, on extracted wires, works to 105 ps.
set_max_transition 150 [current_design]
