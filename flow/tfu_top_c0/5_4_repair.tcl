# ============================================================================
# 5_4_repair.tcl  C0 routed repair on the port-track layout
# ============================================================================

source flow/common/read_views.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
read_db $results/5_3_tracks.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]

# port_track_nets, _targets, _wires, _lengths and _blockages
source $results/5_3_plan.tcl

# ----------------------------------------------------------------------------
# Port tracks held
# ----------------------------------------------------------------------------

# The repair leaves the port-track nets and the cells on them as written: a
# resized cell that the legalizer shifts pulls its net off its track. The
# empty tracks between the wires are blocked while its routes run.
set held_cells {}
foreach name $port_track_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 80 "net $name of the track plan is not in the database"
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
}
set m6 [$tech findLayer M6]
set blockages {}
foreach entry $port_track_blockages {
  lassign $entry region x0 y0 x1 y1
  lappend blockages [odb::dbObstruction_create $block $m6 $x0 $y0 $x1 $y1]
}
puts "held: [llength $port_track_nets] nets, [llength $held_cells] cells, [llength $blockages] blockages"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

source $::env(ROUTED_REPAIR_TCL)

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
foreach name $port_track_nets {
  [$block findNet $name] setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
check_antennas -report_file $reports/5_4_antenna.rpt

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $results/5_4_repair.odb
write_def $results/5_4_repair.def
