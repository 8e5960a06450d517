# ============================================================================
# 3_3_views.tcl  Abstract and timing view of a placed block, one corner
# ============================================================================

source flow/common/read_views.tcl

set results $::env(RESULTS_DIR)
set views   $results/views
set corner  $::env(VIEW_CORNER)
file mkdir $views
read_db $results/3_2_place.odb

# The timing model counts a port's driving cell into every arc, which would
# make the block look slower to the top than it is. The views are written
# from a copy of the constraints without set_driving_cell.
set source_file [open $::env(SDC_FILE)]
set view_sdc    [open $views/$::env(DESIGN)_views.sdc w]
foreach line [split [read $source_file] "\n"] {
  if {![string match *set_driving_cell* $line]} {
    puts $view_sdc $line
  }
}
close $source_file
close $view_sdc
read_sdc $views/$::env(DESIGN)_views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $views/$::env(DESIGN)_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
