# ============================================================================
# tfu_slice.common.toml  Slice sign-off settings of both revisions
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every slice port is registered at both ends. The outside share of a period
# is the top's register, the spine wire with one repeater and the boundary
# buffers, with room for skew between the levels.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# The slice is tested in place by the top-level testbench, so the top's own
# memories need their models here too.
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["dist_data[88]", "dist_data[89]", "dist_data[90]", "dist_data[91]", "dist_data[92]",
          "dist_data[93]", "dist_data[94]", "dist_data[95]", "dist_data[96]", "dist_data[97]",
          "dist_data[98]", "dist_data[99]", "dist_data[100]", "dist_data[119]", "dist_data[135]",
          "dist_data[151]", "dist_data[152]", "dist_data[153]", "dist_data[154]", "dist_data[155]",
          "dist_data[167]"]
reason = "the LOD arithmetic ignores every sign bit, the distance's fraction bits 12:0 and the cosine's fraction bits 3:0"
