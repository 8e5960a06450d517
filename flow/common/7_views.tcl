# ============================================================================
# 7_views.tcl  Abstract and timing view of a routed block, one corner
# ============================================================================

source flow/common/read_views.tcl

set results $::env(RESULTS_DIR)
set views   $results/views
set corner  $::env(VIEW_CORNER)
file mkdir $views
read_db $results/6_final.odb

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

set ::clock_tree_built 1
read_sdc $views/$::env(DESIGN)_views.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/7_views_$corner.spef
read_spef $results/7_views_$corner.spef

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $views/$::env(DESIGN)_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
