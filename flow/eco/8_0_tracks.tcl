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
file mkdir $reports
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# port_track_nets, _targets, _wires, _lengths and _blockages
source $results/8_0_plan.tcl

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

# The written wires, whole from pin to cell, since the router routes a net
# with a loose end anew. Each segment (S), via (V) and patch (R) is a path
# of its own, as the router writes them.
proc write_wire {block tech name items} {
  set net  [$block findNet $name]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item $items {
    lassign $item kind layer x y a b c d
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint $x $y
    switch $kind {
      S { $encoder addPoint $a $b }
      V { $encoder addTechVia [$tech findVia $a] }
      R { $encoder addRect $a $b $c $d }
    }
  }
  $encoder end
}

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

proc route_clean {reports} {
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $reports/8_0_drc.rpt -verbose 1
    set drc_count [regexp -all -line {^\s*violation type} [exec cat $reports/8_0_drc.rpt]]
    puts "router violations left after call $call: $drc_count"
    if {$drc_count == 0} {
      break
    }
  }
  return $drc_count
}

# Nets whose routed wire is longer than the written one by more than
# LONGER_UM went round a knot that the router parted at their spine end.
# They are written again, onto the wires the router moved meanwhile, and
# routed again, twice at most.
proc long_nets {block lengths} {
  set long {}
  foreach {name length} $lengths {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [$wire getLength] > $length + $::env(LONGER_UM) * 1000} {
      lappend long $name
    }
  }
  return $long
}

set drc_count [route_clean $reports]
set retried {}
for {set round 1} {$round <= 2 && $drc_count == 0} {incr round} {
  set long [long_nets $block $port_track_lengths]
  puts "round $round: [llength $long] nets longer than written by over $::env(LONGER_UM) um: $long"
  if {[llength $long] == 0} {
    break
  }
  lappend retried {*}$long
  set items [dict create {*}$port_track_wires]
  global_route -start_incremental
  foreach name $long {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    write_wire $block $tech $name [dict get $items $name]
  }
  global_route -end_incremental -allow_congestion
  set drc_count [route_clean $reports]
}
set still_long [long_nets $block $port_track_lengths]
set out [open $reports/8_0_long.rpt w]
puts $out "written again: [lsort -unique $retried]"
puts $out "longer than written by over $::env(LONGER_UM) um at the end: $still_long"
close $out
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
if {$drc_count > 0} {
  utl::error FLW 42 "$drc_count router violations after the track assignment"
}
# Without the blockages, the router's own check counts again.
detailed_route -check_only -output_drc $reports/8_0_final_drc.rpt -verbose 1
set drc_count [regexp -all -line {^\s*violation type} [exec cat $reports/8_0_final_drc.rpt]]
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

write_db $results/8_0_tracks.odb
write_def $results/8_0_tracks.def
