# ============================================================================
# timing_report.tcl  Hold, setup and transition of a routed level
# ============================================================================

# A level is read from its routed database. The flat unit is read from both
# levels' netlists, with the slice's parasitics read once for each copy.
set flat [expr {[info exists ::env(SLICE_NETLIST)] && $::env(SLICE_NETLIST) ne ""}]
if {$flat} {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design tfu_top
} else {
  source flow/common/read_views.tcl
  read_db $::env(DATABASE)
}

proc read_parasitics {flat} {
  read_spef $::env(SPEF_FILE)
  if {$flat} {
    foreach slice [get_cells -filter "ref_name == tfu_slice" *] {
      read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
    }
  }
}

if {$flat && [llength [get_cells -filter "ref_name == tfu_slice" *]] != 4} {
  error "the flat unit does not link four slices"
}
read_parasitics $flat
set ::clock_tree_built 1
with_output_to_variable sdc_log {
  read_sdc $::env(SDC_FILE)
}
puts -nonewline $sdc_log
if {[regexp -all -line {not found|does nothing} $sdc_log] > 0} {
  error "constraints of $::env(SDC_FILE) name objects that are missing"
}
set_propagated_clock [all_clocks]

# Loads that the constraints set are timed right only after the parasitics
# are read again.
read_parasitics $flat

set prefix $::env(REPORT_PREFIX)
file mkdir [file dirname $prefix]
set dbu [expr {$flat ? 1000 : [[ord::get_db_tech] getDbUnitsPerMicron]}]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input} -digits 1 > $prefix.hold.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input} -digits 1 > $prefix.setup.rpt

# Every hold end under the limit, with the setup slack at the same end
set ends [open $prefix.hold_ends.tsv w]
puts $ends "endpoint\tstartpoint\tstart_clock\tend_clock\thold_ps\tsetup_ps"
set hold_count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max $::env(HOLD_LIMIT_PS) -unique_paths_to_endpoint] {
  set endpoint [get_property $path_end endpoint]
  set startpoint [get_property $path_end startpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set setup [get_property $endpoint slack_max]
  puts $ends [join [list [get_full_name $endpoint] [get_full_name $startpoint] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
    [format %.1f [get_property $path_end slack]] \
    [expr {[string is double -strict $setup] && abs($setup) < 1e6 ? [format %.1f $setup] : "-"}]] "\t"]
  incr hold_count
}
close $ends

# ----------------------------------------------------------------------------
# Transitions
# ----------------------------------------------------------------------------

# Pins over the data limit, with their driver and the routed length of the
# net. The clock limit is tighter and is judged on its own.
with_output_to_variable slew_text {
  report_check_types -max_slew -violators -digits 1
}
set slews [open $prefix.slew.tsv w]
puts $slews "pin\tlimit_ps\tslew_ps\tdriver\tdriver_cell\tnet\twire_um\tfanout"
set slew_count 0
foreach line [split $slew_text "\n"] {
  if {[llength $line] < 4 || ![string is double -strict [lindex $line 1]] ||
      ![string is double -strict [lindex $line 2]]} {
    continue
  }
  set pin_name [lindex $line 0]
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    error "slew report names $pin_name, which is not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  set driver "-"
  set driver_cell "-"
  set wire_um "-"
  set fanout "-"
  if {$net ne ""} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$drivers ne ""} {
      set driver [get_full_name [lindex $drivers 0]]
      set driver_cell [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name]
    } elseif {[get_ports -quiet -of_objects $net -filter "direction == input"] ne ""} {
      set driver [get_full_name [get_ports -of_objects $net -filter "direction == input"]]
      set driver_cell port
    }
    if {!$flat} {
      set db_net [[ord::get_db_block] findNet [get_full_name $net]]
      if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
        set wire_um [format %.1f [expr {[[$db_net getWire] getLength] / double($dbu)}]]
      }
    }
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  }
  puts $slews [join [list $pin_name [lindex $line 1] [lindex $line 2] $driver $driver_cell \
    [expr {$net eq "" ? "-" : [get_full_name $net]}] $wire_um $fanout] "\t"]
  incr slew_count
}
close $slews

# The pin nearest its limit
with_output_to_variable worst_text {
  report_check_types -max_slew -digits 1
}
set worst_slew "-"
foreach line [split $worst_text "\n"] {
  if {[llength $line] >= 4 && [string is double -strict [lindex $line 1]] &&
      [string is double -strict [lindex $line 2]]} {
    set worst_slew [lrange $line 0 3]
    break
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set figures [open $prefix.figures w]
puts $figures "mode          $::env(MODE)"
puts $figures "corner        $::env(CORNER)"
puts $figures "sdc           $::env(SDC_FILE)"
puts $figures "wns_ps        [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $figures "tns_ps        [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $figures "hold_ps       [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
puts $figures "hold_ends     $hold_count"
puts $figures "slew_pins     $slew_count"
puts $figures "slew_worst    $worst_slew"
close $figures
puts [exec cat $prefix.figures]
