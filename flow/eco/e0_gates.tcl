# ============================================================================
# e0_gates.tcl  E0 memory clock gates on a routed database
# ============================================================================

source flow/common/read_views.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SS)
read_spef -corner fast $::env(SPEF_FF)

# The base cells, by name, master and place
set base_master [dict create]
set base_place  [dict create]
foreach inst [$block getInsts] {
  dict set base_master [$inst getName] [[$inst getMaster] getName]
  dict set base_place  [$inst getName] [$inst getLocation]
}

proc report_state {file} {
  set out [open $file w]
  puts $out [format "setup_slow_ps  %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $out [format "hold_ps        %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  close $out
  report_check_types -max_slew -max_capacitance -violators -digits 1 >> $file
  puts [exec cat $file]
}

report_state $reports/8_1_before.rpt

# ----------------------------------------------------------------------------
# Database edits
# ----------------------------------------------------------------------------

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 40 "net [$net getName] has no driver"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 41 "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# The gate takes its enable ahead of any hold delay cells on the memory's
# enable net. Those weak cells were placed for the memory pin's hold, which
# the gate does not need, since its clock comes well before the enable's
# launching registers, and a second load put them over the transition limit.
proc upstream_of_hold_cells {net} {
  while 1 {
    set driver [[output_iterm $net] getInst]
    if {![string match HB* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [pin_net $driver A]
  }
}

proc find_one {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 42 "[llength $found] cells match $pattern, not one"
  }
  return [lindex $found 0]
}

proc new_inst {block master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 43 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 44 "cannot create $name"
  }
  return $inst
}

proc new_net {block name type} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 45 "cannot create net $name"
  }
  $net setSigType $type
  return $net
}

# A new cell stands at its target until the legalizer finds it a site, so
# that the timer's wire estimates see it where it will be.
proc put_at {inst target} {
  global dbu
  lassign $target x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc place_um {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Test enables
# ----------------------------------------------------------------------------

# A memory gate takes its test enable from the net of the nearest scan
# enable pin, a leaf of the scan enable tree, so that the net gains a short
# stub and not a long wire.
set test_enables {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    lappend test_enables [place_um $inst] [$pin getNet]
  }
}
if {[llength $test_enables] == 0} {
  utl::error FLW 46 "no scan enable pin to take a test enable from"
}

proc nearest_test_enable {x y} {
  global test_enables
  set best ""
  set best_distance 1e9
  foreach {place net} $test_enables {
    lassign $place gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Tag write clock enables
# ----------------------------------------------------------------------------

# The tag arrays' write clocks run on every lookup of their parity, from the
# two stage-3 registers, because the write enable itself (a miss of the tag
# loop) comes too late for the gate's latch. Both registers give only their
# inverted output.
set write_clock_enables [dict create]
set logic_targets [dict create]
set enable_nets {}
if {[info exists ::env(TAG_LOOKUP_REGISTER)] && $::env(TAG_LOOKUP_REGISTER) ne ""} {
  set lookup_register [find_one $block $::env(TAG_LOOKUP_REGISTER)]
  set parity_register [find_one $block $::env(TAG_PARITY_REGISTER)]
  set target [place_um $parity_register]

  # Each register's output also feeds the tag loop, so it gets one buffer
  # beside it, which takes the new loads and their wire off the loop.
  set copies {}
  foreach register [list $lookup_register $parity_register] name {lookup parity} {
    set source [pin_net $register QN]
    $source setDoNotTouch 0
    set buffer [new_inst $block $::env(TAG_BUFFER_CELL) u_tag.u_${name}_copy]
    set copy [new_net $block u_tag.s3_${name}_n SIGNAL]
    odb::dbITerm_connect [$buffer findITerm A] $source
    odb::dbITerm_connect [$buffer findITerm Y] $copy
    put_at $buffer [place_um $register]
    dict set logic_targets [$buffer getName] [place_um $register]
    lappend copies $copy
    lappend enable_nets $copy
  }
  lassign $copies lookup_n parity_n

  set inverter [new_inst $block $::env(TAG_INVERTER_CELL) u_tag.u_parity_inverter]
  set parity [new_net $block u_tag.s3_parity SIGNAL]
  odb::dbITerm_connect [$inverter findITerm A] $parity_n
  odb::dbITerm_connect [$inverter findITerm Y] $parity
  dict set logic_targets u_tag.u_parity_inverter $target
  put_at $inverter $target
  lappend enable_nets $parity

  # Names keep the database's escaped brackets, as the tag arrays' own do.
  foreach parity_value {0 1} {
    set tags "u_tag.g_tags\\\[$parity_value\\\]"
    set name "$tags.u_write_clock_enable"
    set nor [new_inst $block $::env(TAG_ENABLE_CELL) $name]
    set enable [new_net $block "$tags.write_clock_enable" SIGNAL]
    odb::dbITerm_connect [$nor findITerm A] $lookup_n
    odb::dbITerm_connect [$nor findITerm B] [expr {$parity_value ? $parity_n : $parity}]
    odb::dbITerm_connect [$nor findITerm Y] $enable
    dict set write_clock_enables "$tags.u_tags" $enable
    dict set logic_targets $name $target
    put_at $nor $target
    lappend enable_nets $enable
  }
}

# ----------------------------------------------------------------------------
# Memory clock gates
# ----------------------------------------------------------------------------

# Each memory clock pin gets its own gate in place of the leaf buffer of its
# memory's branch, fed by the leaf's input and enabled by the memory's own
# enable of that port. The drive-8 gate is a little faster than the leaf
# buffer, so the pins arrive slightly earlier than in the base.
set gate_targets [dict create]
set removed_leaves {}
set gate_count 0
set memories {}
foreach inst [$block getInsts] {
  if {[string match fake* [[$inst getMaster] getName]]} {
    lappend memories $inst
  }
}
foreach inst $memories {
  set name    [$inst getName]
  set wrapper [string range $name 0 end-[string length .u_macro]]
  if {[$inst findITerm clk] ne "NULL"} {
    set ports [list [list clk ce_in u_clock_gate]]
  } else {
    set ports [list [list rclk ren_in u_read_gate] [list wclk wen_in u_write_gate]]
  }

  set leaf       [[output_iterm [pin_net $inst [lindex $ports 0 0]]] getInst]
  set leaf_net   [pin_net $inst [lindex $ports 0 0]]
  set group_net  [pin_net $leaf A]
  set target     [place_um $leaf]
  if {![string match BUF* [[$leaf getMaster] getName]]} {
    utl::error FLW 47 "$name is clocked by [$leaf getName], not by a leaf buffer"
  }
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm getInst] ne $leaf && [$iterm getInst] ne $inst} {
      utl::error FLW 48 "leaf net [$leaf_net getName] reaches [[$iterm getInst] getName] too"
    }
  }
  # The tree stage left the memory branch dont-touch.
  foreach object [list $leaf $leaf_net $group_net] {
    $object setDoNotTouch 0
  }
  odb::dbITerm_disconnect [$leaf findITerm A]
  odb::dbITerm_disconnect [$leaf findITerm Y]
  lappend removed_leaves [$leaf getName]
  odb::dbInst_destroy $leaf

  set first 1
  foreach port $ports {
    lassign $port clock_pin enable_pin gate_name
    set gate [new_inst $block $::env(MEMORY_GATE_CELL) "$wrapper.$gate_name.u_icg"]
    if {$clock_pin eq "wclk" && [dict exists $write_clock_enables $wrapper]} {
      set enable [dict get $write_clock_enables $wrapper]
    } else {
      set enable [upstream_of_hold_cells [pin_net $inst $enable_pin]]
    }
    if {$first} {
      set clock_net $leaf_net
    } else {
      set clock_net [new_net $block "[$leaf_net getName]_$clock_pin" CLOCK]
      odb::dbITerm_disconnect [$inst findITerm $clock_pin]
      odb::dbITerm_connect [$inst findITerm $clock_pin] $clock_net
    }
    set test_enable [nearest_test_enable {*}$target]
    foreach net [list $enable $test_enable] {
      $net setDoNotTouch 0
    }
    odb::dbITerm_connect [$gate findITerm CLK]  $group_net
    odb::dbITerm_connect [$gate findITerm ENA]  $enable
    odb::dbITerm_connect [$gate findITerm SE]   $test_enable
    odb::dbITerm_connect [$gate findITerm GCLK] $clock_net
    dict set gate_targets [$gate getName] $target
    put_at $gate $target
    puts "gate [$gate getName]: [$group_net getName] -> [$clock_net getName], enable [$enable getName]"
    incr gate_count
    set first 0
  }
}
puts "memory clock gates: $gate_count, leaf buffers removed: [llength $removed_leaves]"
if {$gate_count != $::env(MEMORY_GATE_COUNT)} {
  utl::error FLW 49 "$gate_count memory clock gates, not $::env(MEMORY_GATE_COUNT)"
}
set removed_file [open $reports/8_1_removed.txt w]
puts $removed_file [join [lsort $removed_leaves] "\n"]
close $removed_file

report_state $reports/8_1_gated.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Logic, pins and the clock tree stay as they are from here on.
set_opt_config -keep_logic 1
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}
# The gates and the tag enable cells are sized for their loads here, and
# the repair leaves them and their nets alone: it buffered the enable nets
# along detours round the memories, far from both ends.
foreach name [concat [dict keys $gate_targets] [dict keys $logic_targets]] {
  [$block findInst $name] setDoNotTouch 1
}
foreach net $enable_nets {
  $net setDoNotTouch 1
}

proc hold_delay_cells {block} {
  foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
hold_delay_cells $block

# At the top, the port-bus nets over the slices keep their tracks.
if {[info exists ::env(PORT_TRACK_PLAN)] && $::env(PORT_TRACK_PLAN) ne ""} {
  source $::env(PORT_TRACK_PLAN)
  foreach {name target} $port_track_targets {
    set net [$block findNet $name]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN_PCT)
set_case_analysis 0 [get_ports scan_en]

unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -skip_cell_moves -skip_last_gasp \
  -skip_pin_swap -skip_gate_cloning -hold_missed_only -max_buffer_percent 10
hold_delay_cells $block
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN_PCT)
set_case_analysis 0 [get_ports scan_en]

if {[sta::worst_slack_cmd max] * 1e12 < $::env(SETUP_MARGIN_PS)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_cell_moves -skip_last_gasp \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
}

report_state $reports/8_1_after_edits.rpt

# ----------------------------------------------------------------------------
# Changed cells
# ----------------------------------------------------------------------------

set targets [dict merge $gate_targets $logic_targets]
set cells_file [open $results/8_1_cells.tsv w]
set changes [dict create gates 0 logic 0 new 0 resized 0 swapped 0 shifted 0 removed 0]
set current [dict create]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  dict set current $name 1
  if {[dict exists $targets $name]} {
    dict incr changes [expr {[dict exists $gate_targets $name] ? "gates" : "logic"}]
    puts $cells_file [format "%s new %.4f %.4f" $name {*}[dict get $targets $name]]
    continue
  }
  lassign [expr {[dict exists $base_place $name] ? [dict get $base_place $name] : [$inst getLocation]}] x y
  set target [format "%.4f %.4f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {![dict exists $base_master $name]} {
    dict incr changes new
    puts $cells_file "$name new $target"
  } elseif {[dict get $base_master $name] ne [$master getName]} {
    set old [[ord::get_db] findMaster [dict get $base_master $name]]
    if {[$old getWidth] != [$master getWidth]} {
      dict incr changes resized
      puts $cells_file "$name resized $target"
    } else {
      dict incr changes swapped
      if {[$inst getLocation] ne [dict get $base_place $name]} {
        puts $cells_file "$name resized $target"
      }
    }
  } elseif {[$inst getLocation] ne [dict get $base_place $name]} {
    dict incr changes shifted
    puts $cells_file "$name resized $target"
  }
}
close $cells_file
dict for {name master} $base_master {
  if {![dict exists $current $name]} {
    if {$name in $removed_leaves} {
      dict incr changes removed
    } else {
      utl::error FLW 50 "the repair removed base cell $name ($master)"
    }
  }
}
puts "E0 cells: [dict get $changes gates] gates, [dict get $changes logic] enable cells,\
  [dict get $changes new] new by repair, [dict get $changes resized] resized,\
  [dict get $changes swapped] swapped, [dict get $changes shifted] shifted by repair,\
  [dict get $changes removed] leaf buffers removed"

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

write_def $results/8_1_unplaced.def
exec $::env(PYTHON) flow/eco/legalize.py --def $results/8_1_unplaced.def \
  --cells $results/8_1_cells.tsv --lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS) \
  --budget $::env(MOVE_BUDGET) --max-um $::env(MAX_MOVE_UM) \
  --tcl $results/8_1_places.tcl --report $reports/8_1_legalize.rpt >@ stdout
source $results/8_1_places.tcl
file delete $results/8_1_unplaced.def
check_placement -verbose

set summary [open $reports/8_1_changes.rpt w]
dict for {kind count} $changes {
  puts $summary [format "%-8s %d" $kind $count]
}
close $summary

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $results/8_1_edit.odb
