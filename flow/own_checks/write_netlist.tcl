# ============================================================================
# write_netlist.tcl  Stitched netlist of one stage
# ============================================================================

read_db $::env(ODB_FILE)

# Physical-only cells carry no logic and have no simulation model.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
