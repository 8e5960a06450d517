# ============================================================================
# tfu_slice_b0.toml  Slice sign-off configuration of the B0 revision
# ============================================================================

include = ["signoff/tfu_slice.limits.toml", "signoff/tfu_slice.common.toml"]
name = "tfu_slice-b0"
design = "designs/tfu_slice.json"

# ----------------------------------------------------------------------------
# Build outputs
# ----------------------------------------------------------------------------

[files]
synth = "build/tfu_slice/1_synth.v"
def   = "build/b0/tfu_slice/8_3_final.def"
gds   = "build/b0/tfu_slice/8_3_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The B0 constraints raise the hold uncertainty to 10 ps and lower the data
# transition limit to 110 ps.
[[mode]]
name = "func"
sdc  = ["constraints/b0/tfu_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/b0/tfu_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

[frozen]
start  = "build/tfu_slice/6_final.def"
keep   = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "B0 is an ECO on the frozen base database: cells are added, resized or swapped to another threshold voltage, and up to 2% of the placed cells may move"

# 2% of the 29,339 placed standard cells of the base database
[[goal]]
figure = "cells_moved"
max    = 586
