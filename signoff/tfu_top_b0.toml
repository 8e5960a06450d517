# ============================================================================
# tfu_top_b0.toml  Top-level sign-off configuration of the B0 revision
# ============================================================================

include = ["signoff/tfu_top.limits.toml", "signoff/tfu_top.common.toml"]
name = "tfu_top-b0"
design = "designs/tfu_top.json"

# ----------------------------------------------------------------------------
# Build outputs
# ----------------------------------------------------------------------------

# A trial names its own stage under build/b0/tfu_top with -D b0_stage=...
[vars]
b0_stage = "8_3_final"

[files]
synth = "build/tfu_top/1_synth.v"
def   = "build/b0/tfu_top/$b0_stage.def"
gds   = "build/b0/tfu_top/$b0_stage.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The B0 constraints raise the hold uncertainty to 10 ps and lower the data
# transition limit to 110 ps.
[[mode]]
name = "func"
sdc  = ["constraints/b0/tfu_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/b0/tfu_top_shift.sdc"]

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

[frozen]
start  = "build/tfu_top/6_final.def"
keep   = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "B0 is an ECO on the frozen base database: cells are added, resized or swapped to another threshold voltage, and up to 2% of the placed cells may move"

# 2% of the 39,308 placed standard cells of the base database
[[goal]]
figure = "cells_moved"
max    = 786

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

[[macro]]
name = "tfu_slice"
lef  = "build/b0/tfu_slice/views/tfu_slice.lef"
gds  = "build/b0/tfu_slice/8_3_final.gds"
lib  = { slow = "build/b0/tfu_slice/views/tfu_slice_SS.lib", typical = "build/b0/tfu_slice/views/tfu_slice_TT.lib", fast = "build/b0/tfu_slice/views/tfu_slice_FF.lib" }
