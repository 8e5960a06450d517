# ============================================================================
# tfu_slice.toml  Slice sign-off configuration
# ============================================================================

include = ["signoff/tfu_slice.limits.toml", "signoff/tfu_slice.common.toml"]
design = "designs/tfu_slice.json"

# ----------------------------------------------------------------------------
# Build outputs
# ----------------------------------------------------------------------------

[files]
synth = "build/tfu_slice/1_synth.v"
def   = "build/tfu_slice/6_final.def"
gds   = "build/tfu_slice/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tfu_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tfu_slice_shift.sdc"]
