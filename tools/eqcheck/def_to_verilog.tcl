# ============================================================================
# def_to_verilog.tcl  Netlist of a placed DEF for equivalence
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Taps and fill carry no logic and have no Liberty view.
write_verilog -remove_cells [list $::env(TAP_CELL)] $::env(NETLIST_FILE)
