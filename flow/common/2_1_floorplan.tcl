# ============================================================================
# 2_1_floorplan.tcl  Outline, macro placement and pins
# ============================================================================

source flow/common/read_views.tcl

set results $::env(RESULTS_DIR)
read_verilog $results/1_synth.v
link_design $::env(DESIGN)
source flow/common/read_constraints.tcl
source flow/common/check_timing_setup.tcl

# ----------------------------------------------------------------------------
# Design figures for the floorplan script
# ----------------------------------------------------------------------------

set block     [ord::get_db_block]
set cell_area 0.0
set figures   [open $results/2_1_design.tsv w]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    puts $figures "macro\t[$inst getName]\t[$master getName]\t$width\t$height"
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
puts $figures "cell_area\t$cell_area"
puts $figures "cell_count\t[llength [$block getInsts]]"
foreach bterm [$block getBTerms] {
  puts $figures "port\t[$bterm getName]\t[$bterm getIoType]"
}
close $figures

puts [exec $::env(PYTHON) $::env(LEVEL_DIR)/floorplan.py $results/2_1_design.tsv $results]

# ----------------------------------------------------------------------------
# Outline, tracks, macros and pins
# ----------------------------------------------------------------------------

source $results/2_1_outline.tcl
source flow/common/tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)
source $results/2_1_macros.tcl
source $results/2_1_pins.tcl

source flow/common/check_macros.tcl

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

report_design_area
write_db  $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
