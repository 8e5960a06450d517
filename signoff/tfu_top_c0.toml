# ============================================================================
# tfu_top_c0.toml  Top-level sign-off configuration of the C0 revision
# ============================================================================

include = ["signoff/tfu_top.limits.toml", "signoff/tfu_top.common.toml"]
name = "tfu_top-c0"
design = "designs/tfu_top.json"

# ----------------------------------------------------------------------------
# Build outputs
# ----------------------------------------------------------------------------

[files]
synth = "build/tfu_top_c0/1_synth.v"
def   = "build/tfu_top_c0/6_final.def"
gds   = "build/tfu_top_c0/6_final.gds"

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

# A 70.632 um spine between the slice columns (plan, Section 13.2)
[[goal]]
figure = "die_area_um2"
max    = 74460

# B0's cell area at the same limits (5,572.0 um2, run 027) bounds it; the
# first C0 global route set the goal (plan, Section 13.6)
[[goal]]
figure = "cell_area_um2"
max    = 5450

# Recorded on the workload of A0 and B0, with no bound
[[goal]]
figure = "power_mw"

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

# The B0 slice, signed off as tfu_slice-b0
[[macro]]
name = "tfu_slice"
lef  = "build/b0/tfu_slice/views/tfu_slice.lef"
gds  = "build/b0/tfu_slice/8_3_final.gds"
lib  = { slow = "build/b0/tfu_slice/views/tfu_slice_SS.lib", typical = "build/b0/tfu_slice/views/tfu_slice_TT.lib", fast = "build/b0/tfu_slice/views/tfu_slice_FF.lib" }
