# ============================================================================
# flat_timing.tcl  Top timed with every slice netlist in place
# ============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tfu_top

# ----------------------------------------------------------------------------
# Parasitics, constraints and clocks
# ----------------------------------------------------------------------------

set slices [get_cells -filter "ref_name == tfu_slice" *]
if {[llength $slices] != 4} {
  error "[llength $slices] slice instances linked, not 4"
}

set parasitics none
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
  set parasitics spef
}

# Port budgets count from the mean clock arrival once the tree is built, so
# the constraints are read with the tree flag set and on extracted wires.
set clock_tree [expr {$::env(CLOCK_TREE) eq "1"}]
set ::clock_tree_built $clock_tree

# A constraint on an object that is missing is only a warning in the timer,
# so any such warning stops the run.
with_output_to_variable sdc_log {
  read_sdc $::env(SDC_FILE)
}
puts -nonewline $sdc_log
if {[regexp -all -line {not found|does nothing} $sdc_log] > 0} {
  error "constraints of $::env(SDC_FILE) name objects that are missing"
}

if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# The loads that the constraints set are timed right only after the
# parasitics are read again.
if {$parasitics eq "spef"} {
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $::env(REPORT_PREFIX)
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $report.hold.rpt

# Skew of an ideal clock is the spread of unbuffered nets with no wires, so
# it is left out until the layout has a tree. Uncertainty is taken off the
# reported skew, so that the figure is the latency spread alone.
set skews [dict create]
if {$clock_tree} {
  foreach check {setup hold} {
    with_output_to_variable skew_text {
      report_clock_skew -$check -digits 1
    }
    set rpt [open $report.skew_$check.rpt w]
    puts $rpt $skew_text
    close $rpt

    foreach line [split $skew_text "\n"] {
      if {[regexp {^Clock (\S+)} $line -> clock]} {
        set spread 0.0
      }
      if {[regexp {^\s*(-?[0-9.]+) (source latency|target latency|CRPR)} $line -> value]} {
        set spread [expr {$spread + $value}]
      }
      if {[regexp { (setup|hold) skew} $line]} {
        set spread [expr {abs($spread)}]
        if {![dict exists $skews $clock] || $spread > [dict get $skews $clock]} {
          dict set skews $clock $spread
        }
      }
    }
  }
}

set figures [open $report.figures w]
puts $figures "mode        $::env(MODE)"
puts $figures "corner      $::env(CORNER)"
puts $figures "clocks      [expr {$clock_tree ? "propagated" : "ideal"}]"
puts $figures "parasitics  $parasitics"
puts $figures "cells       [llength [get_cells -hierarchical *]]"
puts $figures "wns_ps      [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $figures "tns_ps      [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $figures "hold_ps     [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
dict for {clock spread} $skews {
  puts $figures [format "%-11s %.1f" skew_${clock}_ps $spread]
}
close $figures
puts [exec cat $report.figures]
