# ============================================================================
# 8_2_route.tcl  Incremental route of the nets that the B0 edits touched
# ============================================================================

source flow/common/read_views.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
read_db $results/8_1_edit.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# Every signal net of a new, resized or moved cell loses its wires, since
# its pins are new or stand elsewhere.
set touched [dict create]
set changed [lmap line [split [string trim [exec cat $results/8_1_cells.tsv]] "\n"] {lindex $line 0}]
foreach line [split [exec cat $reports/8_1_legalize.rpt] "\n"] {
  if {[lindex $line 0] in {moved shifted}} {
    lappend changed [lindex $line 1]
  }
}
foreach name $changed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 31 "changed cell $name is not in the database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}

# At the top, the port-bus wires over the slices keep the tracks of the
# port-track stage (8_0): while the router works, the blockages of that
# stage stand again over every other track, so that a port net routed again
# can only take its own.
set blockages {}
set port_lengths {}
if {[info exists ::env(PORT_TRACK_PLAN)] && $::env(PORT_TRACK_PLAN) ne ""} {
  source flow/eco/port_wires.tcl
  source $::env(PORT_TRACK_PLAN)
  # Each port net's length before the route, as the 8_0 stage left it.
  foreach {name length} $port_track_lengths {
    lappend port_lengths $name [[[$block findNet $name] getWire] getLength]
  }
  set m6 [[ord::get_db_tech] findLayer M6]
  foreach entry $port_track_blockages {
    lassign $entry region x0 y0 x1 y1
    lappend blockages [odb::dbObstruction_create $block $m6 $x0 $y0 $x1 $y1]
  }
  puts "M6 blockages of the port tracks: [llength $blockages]"
}

global_route -start_incremental
set unwired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  } else {
    incr unwired
  }
}
puts "nets routed again: [dict size $touched], of which $unwired had no wires"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A further call goes on from the wires of the last, which closes the few
# knots that a crowded spot can leave.
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $reports/8_2_drc.rpt -verbose 1
  set drc_count [regexp -all -line {^\s*violation type} [exec cat $reports/8_2_drc.rpt]]
  puts "router violations left after call $call: $drc_count"
  if {$drc_count == 0} {
    break
  }
}
if {$drc_count > 0} {
  utl::error FLW 32 "$drc_count router violations after the incremental route"
}
if {[llength $blockages] > 0} {
  # A port net that made way for a touched net and came out over LONGER_UM
  # longer is written again from the plan, if none of its cells changed.
  set untouched {}
  foreach {name length} $port_lengths {
    if {![dict exists $touched $name]} {
      lappend untouched $name $length
    }
  }
  set retried [rewrite_long $block [ord::get_db_tech] $reports 8_2_drc $port_track_wires $untouched]
  set drc_count [regexp -all -line {^\s*violation type} [exec cat $reports/8_2_drc.rpt]]
  set out [open $reports/8_2_long.rpt w]
  set touched_ports {}
  foreach {name length} $port_lengths {
    if {[dict exists $touched $name]} {
      lappend touched_ports $name
    }
  }
  puts $out "port nets touched by the edits: [lsort $touched_ports]"
  puts $out "written again: $retried"
  puts $out "longer than before by over $::env(LONGER_UM) um at the end: [long_nets $block $port_lengths]"
  close $out
  if {$drc_count > 0} {
    utl::error FLW 34 "$drc_count router violations after the port nets were written again"
  }
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  detailed_route -check_only -output_drc $reports/8_2_final_drc.rpt -verbose 1
  set drc_count [regexp -all -line {^\s*violation type} [exec cat $reports/8_2_final_drc.rpt]]
  if {$drc_count > 0} {
    utl::error FLW 33 "$drc_count router violations once the port-track blockages are gone"
  }
}

write_db $results/8_2_route.odb
