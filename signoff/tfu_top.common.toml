# ============================================================================
# tfu_top.common.toml  Top-level sign-off settings of both revisions
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# The slice memories are listed at both levels.
[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Clock and reset crossings
# ----------------------------------------------------------------------------

# Shift mode moves only the chains, so the crossings are searched in func.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_q", "u_reg_bridge.acknowledge_q"]
reason = "four-phase handshake, request into core_clk and acknowledge into reg_clk through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.request_write_q", "u_reg_port.request_addr_q", "u_reg_port.request_wdata_q",
          "u_reg_bridge.acknowledge_rdata_q"]
reason = "address, write flag and data are held while the request is high, and read data while the acknowledge is high"
