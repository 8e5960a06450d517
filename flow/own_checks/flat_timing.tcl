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

# The shift constraints hold scan_en at 1 on the port. The CLK to GCLK arcs
# of the kit's clock gate carry conditions on ENA and SE, and with SE held at
# 1 OpenSTA passes no rising edge through a gate, so every register behind
# one goes untimed there (the layout tool's timer passes the edge). As in the
# hand-off constraints, the case analysis is moved to the scan flops' SE pins,
# which still select every scan input, and the gates' SE stays free; the
# gated registers are then timed by either timer. SHIFT_ENABLES=port keeps
# the constraints as written, for the reject step.
set shift_enables none
if {$::env(MODE) eq "shift"} {
  switch -- $::env(SHIFT_ENABLES) {
    flops {
      set enables [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
      foreach pin $enables {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
          error "clock gate pin [get_full_name $pin] among the scan flops' enables"
        }
      }
      if {[llength $enables] == 0} {
        error "no scan flop enable found"
      }
      unset_case_analysis [get_ports scan_en]
      set_case_analysis 1 $enables
      set shift_enables "flops [llength $enables]"
    }
    port {
      set shift_enables port
    }
    default {
      error "SHIFT_ENABLES is '$::env(SHIFT_ENABLES)', not flops or port"
    }
  }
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

# Skew is the spread of clock arrival over the registers of each clock in the
# whole unit, the slices' included, at this corner: the latest arrival at a
# register clock pin less the earliest. Memory clock pins stand apart, since
# the memories are clocked early on purpose. Before the tree the clocks are
# ideal, so skew is left out until the layout has one.
#
# The clock tree's own report_clock_skew is also written for reading; it
# pairs launch and capture pins and counts clock gates' clock pins as
# capture pins, so its figure is a clock gate's lead on its registers rather
# than the spread between registers.
set skews [dict create]
set timed [dict create]
if {$clock_tree} {
  foreach check {setup hold} {
    with_output_to_variable skew_text {
      report_clock_skew -$check -digits 1
    }
    set rpt [open $report.skew_$check.rpt w]
    puts $rpt $skew_text
    close $rpt
  }
}

# A register counts as timed when its clock pin has an arrival of the clock.
# Shift mode must time as many registers of each clock as functional mode.
if {$clock_tree} {
  set spread_rpt [open $report.spread.rpt w]
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set count 0
  set earliest ""
  set latest ""
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    # The timer reads every level from Verilog and Liberty here, with no
    # abstract, so memories are known by their cell names.
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    # Arrivals come in the constraints' unit, ps.
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      continue
    }
    incr count
    if {$earliest eq "" || $value < [lindex $earliest 0]} {
      set earliest [list $value [get_full_name $pin]]
    }
    if {$latest eq "" || $value > [lindex $latest 0]} {
      set latest [list $value [get_full_name $pin]]
    }
  }
  if {$count == 0} {
    error "no register clock pin of $clock_name has an arrival"
  }
  dict set timed $clock_name $count
  if {$clock_tree} {
    set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    dict set skews $clock_name $spread
    puts $spread_rpt [format "%-10s %6d registers  spread %6.1f ps" $clock_name $count $spread]
    puts $spread_rpt [format "  earliest %7.1f ps  %s" [lindex $earliest 0] [lindex $earliest 1]]
    puts $spread_rpt [format "  latest   %7.1f ps  %s" [lindex $latest 0] [lindex $latest 1]]
  }
}
if {$clock_tree} {
  close $spread_rpt
  puts [exec cat $report.spread.rpt]
}

set figures [open $report.figures w]
puts $figures "mode        $::env(MODE)"
puts $figures "corner      $::env(CORNER)"
puts $figures "clocks      [expr {$clock_tree ? "propagated" : "ideal"}]"
puts $figures "parasitics  $parasitics"
puts $figures "shift_enables $shift_enables"
puts $figures "cells       [llength [get_cells -hierarchical *]]"
puts $figures "wns_ps      [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $figures "tns_ps      [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $figures "hold_ps     [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
dict for {clock count} $timed {
  puts $figures [format "%-11s %d" registers_${clock} $count]
}
dict for {clock spread} $skews {
  puts $figures [format "%-11s %.1f" skew_${clock}_ps $spread]
}
close $figures
puts [exec cat $report.figures]
