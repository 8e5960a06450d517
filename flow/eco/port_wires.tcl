# ============================================================================
# port_wires.tcl  Written port-bus wires, shared by the stages 8_0 and 8_2
# ============================================================================

# The written wires, whole from pin to cell, since the router routes a net
# with a loose end anew. Each segment (S), via (V) and patch (R) of the
# plan (port_tracks.py) is a path of its own, as the router writes them.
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

# Nets of a name-length list whose wire is missing or longer than the given
# length by more than LONGER_UM.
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

# Detailed route, up to three calls; returns the violations left.
proc route_clean {reports name} {
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $reports/$name.rpt -verbose 1
    set drc_count [regexp -all -line {^\s*violation type} [exec cat $reports/$name.rpt]]
    puts "router violations left after call $call: $drc_count"
    if {$drc_count == 0} {
      break
    }
  }
  return $drc_count
}

# Nets that went round a knot the router parted at their spine end are
# written again from the plan, onto the wires the router moved meanwhile,
# and routed again, twice at most. lengths gives each net's length to keep
# to; returns the nets written again.
proc rewrite_long {block tech reports report_name wires lengths} {
  set items [dict create {*}$wires]
  set retried {}
  for {set round 1} {$round <= 2} {incr round} {
    set long [long_nets $block $lengths]
    puts "round $round: [llength $long] nets longer than written by over $::env(LONGER_UM) um: $long"
    if {[llength $long] == 0} {
      break
    }
    lappend retried {*}$long
    global_route -start_incremental
    foreach name $long {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      write_wire $block $tech $name [dict get $items $name]
    }
    global_route -end_incremental -allow_congestion
    if {[route_clean $reports $report_name] > 0} {
      break
    }
  }
  return [lsort -unique $retried]
}
