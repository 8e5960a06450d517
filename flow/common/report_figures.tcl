# ============================================================================
# report_figures.tcl  Timing, area and clock figures of a stage
# ============================================================================

# Needs $stage, $reports and parasitics in place. Both corners must be loaded.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 20 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input fanout} -digits 1 \
    > $reports/${stage}_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 20 -sort_by_slack \
    -format full_clock_expanded -digits 1 > $reports/${stage}_hold_$corner.rpt
}
# Sign-off judges the slew of the scan enable tree too, which the timer
# skips under case analysis.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set cell_count 0
set cell_area  0
set hold_area  0
set hold_count 0
set vt_count   [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  incr cell_count
  incr cell_area $area
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_count
    incr hold_area $area
  }
  if {[regexp {_ASAP7_75t_(\w+)$} $name -> vt]} {
    dict incr vt_count $vt
  }
}
set dbu2 [expr {pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used_area $cell_area
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# ----------------------------------------------------------------------------
# Clock arrival spread at the registers
# ----------------------------------------------------------------------------

set spread {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  dict for {scene pins} [::clock_arrival::sinks $clock_name] {
    set times {}
    dict for {pin time} $pins {
      if {![regexp {^(fake|tfu_slice)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend times $time
      }
    }
    set width [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    dict set spread $clock_name $scene $width
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open $reports/${stage}_summary.rpt w]
puts $summary [format "%-22s %s" design $::env(DESIGN)]
puts $summary [format "%-22s %s" stage $stage]
puts $summary [format "%-22s %d" cells $cell_count]
puts $summary [format "%-22s %.1f" cell_area_um2 [expr {$cell_area / $dbu2}]]
puts $summary [format "%-22s %.1f" utilization_pct [expr {100.0 * $used_area / $core_area}]]
puts $summary [format "%-22s %.1f" slvt_pct [expr {100.0 * [dict get $vt_count SL] / $cell_count}]]
puts $summary [format "%-22s %d" hold_buffers $hold_count]
puts $summary [format "%-22s %.2f" hold_area_pct [expr {100.0 * $hold_area / $cell_area}]]
foreach scene [sta::scenes] {
  set corner [$scene name]
  puts $summary [format "%-22s %.1f" wns_${corner}_ps [expr {min(0, [sta::worst_slack_scene $scene max]) * 1e12}]]
  puts $summary [format "%-22s %.1f" setup_${corner}_ps [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
  puts $summary [format "%-22s %.1f" tns_${corner}_ps [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
  puts $summary [format "%-22s %.1f" hold_${corner}_ps [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
dict for {clock_name scenes} $spread {
  dict for {scene width} $scenes {
    puts $summary [format "%-22s %.1f" spread_${clock_name}_${scene}_ps $width]
  }
}
set drv_file [open $reports/${stage}_drv.rpt]
set drv_faults [regexp -all {VIOLATED} [read $drv_file]]
close $drv_file
puts $summary [format "%-22s %d" drv_faults $drv_faults]
close $summary
puts [exec cat $reports/${stage}_summary.rpt]
