# ============================================================================
# tfu_top.toml  Top-level sign-off configuration
# ============================================================================

include = ["signoff/tfu_top.limits.toml", "signoff/tfu_top.common.toml"]
design = "designs/tfu_top.json"

# ----------------------------------------------------------------------------
# Build outputs
# ----------------------------------------------------------------------------

[files]
synth = "build/tfu_top/1_synth.v"
def   = "build/tfu_top/6_final.def"
gds   = "build/tfu_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tfu_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tfu_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

[[macro]]
name = "tfu_slice"
lef  = "build/tfu_slice/views/tfu_slice.lef"
gds  = "build/tfu_slice/6_final.gds"
lib  = { slow = "build/tfu_slice/views/tfu_slice_SS.lib", typical = "build/tfu_slice/views/tfu_slice_TT.lib", fast = "build/tfu_slice/views/tfu_slice_FF.lib" }
