# ============================================================================
# 8_0_tracks.tcl  Port-bus wires over the slices, each on a track of its own
# ============================================================================

# A metal-only stage on the top's frozen base. The port-bus wires that cross
# a slice lose their wires and are written again by script, whole from pin
# to cell, as port_tracks.py planned them: from the pin onto a free M6 track
# near it, over the slice on the track assigned to the net, and at the spine
# down to the net's own wires below M6. The router then parts what the
# written wires meet at the spine, and routes again the few spine nets that
# reached over a slice. While it works, M6 blockages as wide as a wire stand
# on every other track over the slices, and are removed after. Cells, pins,
# grid and clock nets stay as they are.

source flow/common/read_views.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
# C0 runs the stage inside its own route, under a name of its own.
set stage [expr {[info exists ::env(TRACK_STAGE)] ? $::env(TRACK_STAGE) : "8_0"}]
file mkdir $reports
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# port_track_nets, _targets, _wires, _lengths and _blockages
source $results/${stage}_plan.tcl

set cells_before [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Blockages and rip-up
# ----------------------------------------------------------------------------

set m6 [$tech findLayer M6]
set blockages {}
foreach entry $port_track_blockages {
  lassign $entry region x0 y0 x1 y1
  lappend blockages [odb::dbObstruction_create $block $m6 $x0 $y0 $x1 $y1]
}
puts "M6 blockages over the slices: [llength $blockages]"

global_route -start_incremental
set ripped 0
foreach name $port_track_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 40 "net $name of the track plan is not in the database"
  }
  if {[$net getSigType] ne "SIGNAL"} {
    utl::error FLW 41 "net $name of the track plan is a [$net getSigType] net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr ripped
  }
}
puts "nets routed again: $ripped"

source flow/eco/port_wires.tcl

set written 0
foreach {name items} $port_track_wires {
  write_wire $block $tech $name $items
  incr written
}
puts "wires written onto their tracks: $written"
global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Detailed route, then the blockages go
# ----------------------------------------------------------------------------

set drc_count [route_clean $reports ${stage}_drc]
set retried {}
if {$drc_count == 0} {
  set retried [rewrite_long $block $tech $reports ${stage}_drc $port_track_wires $port_track_lengths]
  set drc_count [regexp -all -line {^\s*violation type} [exec cat $reports/${stage}_drc.rpt]]
}
set out [open $reports/${stage}_long.rpt w]
puts $out "written again: $retried"
puts $out "longer than written by over $::env(LONGER_UM) um at the end: [long_nets $block $port_track_lengths]"
close $out
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
if {$drc_count > 0} {
  utl::error FLW 42 "$drc_count router violations after the track assignment"
}
# Without the blockages, the router's own check counts again.
detailed_route -check_only -output_drc $reports/${stage}_final_drc.rpt -verbose 1
set drc_count [regexp -all -line {^\s*violation type} [exec cat $reports/${stage}_final_drc.rpt]]
if {$drc_count > 0} {
  utl::error FLW 45 "$drc_count router violations once the blockages are gone"
}
set faults [check_wiring]
if {$faults > 0} {
  utl::error FLW 43 "$faults wiring faults after the track assignment"
}
if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 44 "the track assignment changed the cells"
}

write_db $results/${stage}_tracks.odb
write_def $results/${stage}_tracks.def
