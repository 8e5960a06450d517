# ============================================================================
# 3_2_place.tcl  Repair, detailed placement and timing at the slow corner
# ============================================================================

source flow/common/read_views.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
read_db $results/3_1_gplace.odb
source flow/common/read_constraints.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)
if {[info exists ::env(PRE_RESIZE_TCL)]} {
  source $::env(PRE_RESIZE_TCL)
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair leaves a net under case analysis as it is, which left the scan
# enable tree 70 ps over the slew limit on 468 pins. The case analysis is
# lifted here so that the enable gets its buffer tree, and the next stage
# reads the constraints again.
unset_case_analysis [get_ports scan_en]

# Sign-off wants a buffer between every input and its logic.
buffer_ports -inputs

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# A second round on legal places gains what the first lost to legalization
# (top: -68 ps to -43 ps).
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
source flow/common/check_supplies.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input fanout} -digits 1 > $reports/3_2_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_2_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_2_drv.rpt

set cell_count 0
set cell_area  0.0
set vt_count   [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
}
set cell_area [expr {$cell_area / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]

set summary [open $reports/3_2_summary.rpt w]
puts $summary "design        $::env(DESIGN)"
puts $summary "cells         $cell_count"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "slvt_pct      [format %.1f [expr {100.0 * [dict get $vt_count SL] / $cell_count}]]"
puts $summary "wns_ps        [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $summary "tns_ps        [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $summary "hold_ps       [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
close $summary
puts [exec cat $reports/3_2_summary.rpt]
report_design_area

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $results/3_2_place.odb
write_def $results/3_2_place.def
write_verilog $results/3_2_place.v
