# ============================================================================
# views.tcl  Hand-off views of one level and revision, one corner a session
# ============================================================================

# Each corner has a session of its own, because a session with several
# corners loaded gives every view the slow corner's clock-to-output. The
# constraints are read with the project's own files in line and without
# set_driving_cell, which a timing model would count into every arc. The
# parasitics are sign-off's extraction of the level, which the folder also
# carries, so that the timing model and the SPEF time as sign-off did.

source flow/common/read_views.tcl

set out    $::env(OUT_DIR)
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)
file mkdir $out
read_db $::env(DB_FILE)

proc view_lines {path} {
  set lines {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (.+)\]$} $line -> rest]} {
      set target [file join [file dirname $path] {*}$rest]
      lappend lines "# read in line: [file tail $target]"
      lappend lines {*}[view_lines $target]
    } elseif {![string match *set_driving_cell* $line]} {
      lappend lines $line
    }
  }
  close $handle
  return $lines
}
set view_sdc [open $out/${design}_views_$corner.sdc w]
puts $view_sdc [join [view_lines $::env(SDC_FILE)] "\n"]
close $view_sdc

set ::clock_tree_built 1
read_sdc $out/${design}_views_$corner.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

read_spef $::env(SPEF_FILE)

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
