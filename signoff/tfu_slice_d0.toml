# ============================================================================
# tfu_slice_d0.toml  Slice sign-off configuration of the D0 revision
# ============================================================================

include = ["signoff/tfu_slice.limits.toml", "signoff/tfu_slice.common.toml"]
name = "tfu_slice-d0"
design = "designs/tfu_slice.json"

# ----------------------------------------------------------------------------
# Build outputs
# ----------------------------------------------------------------------------

[files]
synth = "build/tfu_slice_d0/1_synth.v"
def   = "build/tfu_slice_d0/6_final.def"
gds   = "build/tfu_slice_d0/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# D0 meets the B0 limits: 10 ps of hold uncertainty and a data transition of
# 110 ps.
[[mode]]
name = "func"
sdc  = ["constraints/b0/tfu_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/b0/tfu_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# B0's 69.1 mW less the flop threshold-voltage lever's 0.33 mW, judged on
# the global route (plan, Section 14.3)
[[goal]]
figure = "power_mw"
max    = 68.77

# The C0 top's supply stacks add about 0.045% of drop along the slice's M5
# straps, which neither level's analysis counts (plan, Section 13.2). The
# bar stands as a goal, since a second [limits] value for a locked limit is
# refused.
[[goal]]
figure = "ir_drop_pct"
max    = 0.955

# The locked outline, as B0's
[[goal]]
figure = "die_area_um2"
max    = 13731

[[goal]]
figure = "cell_area_um2"
