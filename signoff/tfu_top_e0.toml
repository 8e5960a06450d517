# ============================================================================
# tfu_top_e0.toml  Top-level sign-off configuration of the E0 revision
# ============================================================================

include = ["signoff/tfu_top.limits.toml", "signoff/tfu_top.common.toml"]
name = "tfu_top-e0"
design = "designs/tfu_top_e0.json"

# ----------------------------------------------------------------------------
# Build outputs
# ----------------------------------------------------------------------------

[files]
synth = "build/tfu_top_e0/1_synth.v"
def   = "build/e0/tfu_top/8_3_final.def"
gds   = "build/e0/tfu_top/8_3_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/b0/tfu_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/b0/tfu_top_shift.sdc"]

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Each memory's clock now comes through its gate, which takes the place of
# its leaf clock buffer. Sign-off names the change by the memory, the gate
# and the removed leaf.
[frozen]
start  = "build/tfu_top_c0/6_final.def"
keep   = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_fill.*.u_macro", "u_intake.*.u_macro", "memory_clock_leaf_*", "*.u_clock_gate.u_icg"]
reason = "E0 puts a clock gate in place of each memory's leaf clock buffer, enabled by the memory's access; every other cell may only be added, resized or swapped to another threshold voltage, and up to 2% of the placed cells may move"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# 2% of the 39,038 placed standard cells of the C0 database
[[goal]]
figure = "cells_moved"
max    = 780

# The top's own 31.449 mW less 6.036 mW of gated memory clock pins, plus
# 0.022 mW for its gates, and four slices at their goal (plan, Sections
# 15.1, 15.2 and 15.8)
[[goal]]
figure = "power_mw"
max    = 165.83

# The C0 top's outline
[[goal]]
figure = "die_area_um2"
max    = 74460

[[goal]]
figure = "cell_area_um2"

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

# The E0 slice, signed off as tfu_slice-e0, with B0's abstract
[[macro]]
name = "tfu_slice"
lef  = "build/e0/tfu_slice/views/tfu_slice.lef"
gds  = "build/e0/tfu_slice/8_3_final.gds"
lib  = { slow = "build/e0/tfu_slice/views/tfu_slice_SS.lib", typical = "build/e0/tfu_slice/views/tfu_slice_TT.lib", fast = "build/e0/tfu_slice/views/tfu_slice_FF.lib" }
