# ============================================================================
# tfu_slice_e0.toml  Slice sign-off configuration of the E0 revision
# ============================================================================

include = ["signoff/tfu_slice.limits.toml", "signoff/tfu_slice.common.toml"]
name = "tfu_slice-e0"
design = "designs/tfu_slice_e0.json"

# ----------------------------------------------------------------------------
# Build outputs
# ----------------------------------------------------------------------------

# The synthesis of the patched RTL is the reference of the equivalence proof.
[files]
synth = "build/tfu_slice_e0/1_synth.v"
def   = "build/e0/tfu_slice/8_3_final.def"
gds   = "build/e0/tfu_slice/8_3_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# E0 meets the B0 limits: 10 ps of hold uncertainty and a data transition of
# 110 ps.
[[mode]]
name = "func"
sdc  = ["constraints/b0/tfu_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/b0/tfu_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Each memory's clock now comes through its gate, which takes the place of
# its leaf clock buffer. Sign-off names the change by the memory, the gate
# and the removed leaf.
[frozen]
start  = "build/tfu_slice_d0/6_final.def"
keep   = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_queue.*.u_macro", "u_tag.*.u_macro", "u_texel.*.u_macro", "memory_clock_leaf_*",
          "*.u_clock_gate.u_icg", "*.u_read_gate.u_icg", "*.u_write_gate.u_icg"]
reason = "E0 puts a clock gate in place of each memory's leaf clock buffer, enabled by the memory's access; every other cell may only be added, resized or swapped to another threshold voltage, and up to 2% of the placed cells may move"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# 2% of the 29,712 placed standard cells of the D0 database
[[goal]]
figure = "cells_moved"
max    = 594

# D0's 68.739 mW less 33.745 mW of gated memory clock pins on the
# workload, plus 0.105 mW for the gates themselves (plan, Sections 15.2 and
# 15.8)
[[goal]]
figure = "power_mw"
max    = 35.10

# The C0 top's supply stacks add about 0.045% along the slice's M5 straps
# (plan, Section 13.2), as for D0
[[goal]]
figure = "ir_drop_pct"
max    = 0.955

# The locked outline, as B0's
[[goal]]
figure = "die_area_um2"
max    = 13731

[[goal]]
figure = "cell_area_um2"
