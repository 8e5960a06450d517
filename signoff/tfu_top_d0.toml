# ============================================================================
# tfu_top_d0.toml  Top-level sign-off configuration of the D0 revision
# ============================================================================

include = ["signoff/tfu_top.limits.toml", "signoff/tfu_top.common.toml"]
name = "tfu_top-d0"
design = "designs/tfu_top.json"

# ----------------------------------------------------------------------------
# Build outputs
# ----------------------------------------------------------------------------

[files]
synth = "build/tfu_top_c0/1_synth.v"
def   = "build/tfu_top_d0/6_final.def"
gds   = "build/tfu_top_d0/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# C0 meets the B0 limits: 10 ps of hold uncertainty and a data transition of
# 110 ps.
[[mode]]
name = "func"
sdc  = ["constraints/b0/tfu_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/b0/tfu_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# The C0 top's database, unchanged
[[goal]]
figure = "die_area_um2"
max    = 74460

[[goal]]
figure = "cell_area_um2"
max    = 5450

# C0's own 31.5 mW and four D0 slices at their goal of 68.77 mW (plan,
# Section 14.3)
[[goal]]
figure = "power_mw"
max    = 306.58

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

# The D0 slice, signed off as tfu_slice-d0, with B0's abstract
[[macro]]
name = "tfu_slice"
lef  = "build/tfu_slice_d0/views/tfu_slice.lef"
gds  = "build/tfu_slice_d0/6_final.gds"
lib  = { slow = "build/tfu_slice_d0/views/tfu_slice_SS.lib", typical = "build/tfu_slice_d0/views/tfu_slice_TT.lib", fast = "build/tfu_slice_d0/views/tfu_slice_FF.lib" }
