# ============================================================================
# read_constraints.tcl  Constraints with checks for dead and missing timing
# ============================================================================

# An object that matches nothing is only a warning in the timer, so the log
# of read_sdc is searched and any such warning stops the stage.
with_output_to_variable sdc_log {
  read_sdc $::env(SDC_FILE)
}
puts -nonewline $sdc_log

set dead_lines [regexp -all -line {not found|does nothing} $sdc_log]
if {$dead_lines > 0} {
  utl::error FLW 1 "$dead_lines warnings of objects that match nothing in $::env(SDC_FILE)"
}

# A level may add margins that only the layout sees.
if {[info exists ::env(FLOW_SDC_FILE)] && $::env(FLOW_SDC_FILE) ne ""} {
  with_output_to_variable sdc_log {
    read_sdc $::env(FLOW_SDC_FILE)
  }
  puts -nonewline $sdc_log
  if {[regexp -all -line {not found|does nothing} $sdc_log] > 0} {
    utl::error FLW 2 "warnings of objects that match nothing in $::env(FLOW_SDC_FILE)"
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
