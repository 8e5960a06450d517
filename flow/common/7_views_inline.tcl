# ============================================================================
# 7_views_inline.tcl  Block views from constraints read in line
# ============================================================================

source flow/common/read_views.tcl

set results $::env(RESULTS_DIR)
set views   $results/views
set corner  $::env(VIEW_CORNER)
file mkdir $views
read_db $results/6_final.odb

# The view constraints are the level's constraints with any base file read in
# line and without set_driving_cell, which a timing model would count into
# every arc.
proc view_lines {path} {
  set lines {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] \.\. (\S+)\]$} $line -> base]} {
      lappend lines {*}[view_lines [file join [file dirname $path] .. $base]]
    } elseif {![string match *set_driving_cell* $line]} {
      lappend lines $line
    }
  }
  close $handle
  return $lines
}
set view_sdc [open $views/$::env(DESIGN)_views.sdc w]
puts $view_sdc [join [view_lines $::env(SDC_FILE)] "\n"]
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
