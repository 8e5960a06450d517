# ============================================================================
# def_to_verilog.tcl  Netlist of a placed DEF for equivalence
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Taps and fill carry no logic and have no Liberty view.
set removed [list $::env(TAP_CELL)]
if {[info exists ::env(FILL_CELLS)]} {
  lappend removed {*}$::env(FILL_CELLS)
}
write_verilog -remove_cells $removed $::env(NETLIST_FILE)
