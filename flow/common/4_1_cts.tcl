# ============================================================================
# 4_1_cts.tcl  Clock tree, macro clock branch, post-tree repair
# ============================================================================

source flow/common/read_views.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
read_db $results/3_2_place.odb
source flow/common/read_constraints.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)

set block   [ord::get_db_block]
set db      [ord::get_db]
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Clock wires run on M5, which has about a third of the resistance that the
# platform assumes for clocks.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Memory clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would balance the memories with the registers. They are
# taken off here and hung on an earlier branch once the tree stands.
#
# A hardened block goes the same way: its registers sit below a tree of its
# own, so balancing its clock pin with the top's registers clocks them a whole
# block latency late in flat timing (181 ps of spread, run 015). Its branch
# arrives BLOCK_EARLY_PS ahead of the top's registers, the block's own mean
# clock arrival at the slow corner.
set early_by {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[regexp {^fake} [$master getName]]} {
    dict set early_by [$master getName] $::env(MACRO_EARLY_PS)
  } elseif {[info exists ::env(BLOCK_EARLY_PS)]} {
    dict set early_by [$master getName] $::env(BLOCK_EARLY_PS)
  }
}
set detached {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $early_by [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    # A block's abstract marks its clock pin as a signal; its Liberty view
    # marks it as a clock.
    set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
    if {!$clock_pin} {
      set sta_pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      set clock_pin [expr {[llength $sta_pin] == 1 && [get_property $sta_pin is_clock]}]
    }
    if {$clock_pin} {
      dict lappend detached [$inst getName] [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "memory clock pins detached: [llength [concat {*}[dict values $detached]]]"

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

# In the slice the routed clock wires came out longer than the tree
# builder's estimate and passed the 60 ps clock slew limit, so there its
# buffers stand at most CTS_BUF_DISTANCE apart. At the top the same bound
# added 100 ps of latency.
set tree_options {}
if {[info exists ::env(CTS_BUF_DISTANCE)]} {
  lappend tree_options -distance_between_buffers $::env(CTS_BUF_DISTANCE)
}
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -buf_list $buffers \
  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 24 {*}$tree_options

# A clock with ten registers or fewer gets no tree, so a buffer is put on
# every clock net that still drives register pins straight from its port or
# clock gate.
set lone_clocks 0
foreach net [$block getNets] {
  set source [expr {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
      set source 1
    }
  }
  if {!$source} {
    continue
  }
  set sinks 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[[$iterm getInst] getMaster] isBlock]} {
      incr sinks
    } else {
      incr others
    }
  }
  if {$sinks > 0 && $sinks <= 10 && $others == 0} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L
    incr lone_clocks
  }
}
puts "clock nets given a buffer: $lone_clocks"

# ----------------------------------------------------------------------------
# Memory branch
# ----------------------------------------------------------------------------

estimate_parasitics -placement

proc pin_arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : 1e9}
}

# Register clock mean, slow corner
proc register_arrival {} {
  set register_times {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend register_times $value
    }
  }
  expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}
}
set register_mean [register_arrival]
puts [format "register clock arrival: mean %.1f ps" $register_mean]

# The memories get a branch of their own from the clock port, beside the
# register tree: a root buffer next to the tree's own and, for each group of
# like memories, a launch buffer at the root, relays on the way, a group
# buffer and one buffer beside each memory. Delay stages go in front of the
# first relay until the group arrives MACRO_EARLY_PS ahead of the registers
# at the slow corner. Memory clock pins load 25 fF each, so the buffers that
# drive them are strong ones.

# Memory places
set core     [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set places   {}
set groups   {}
dict for {inst_name pairs} $detached {
  set xs {}
  set ys {}
  foreach pair $pairs {
    set box [[lindex $pair 0] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  dict set places $inst_name [list $x $y]
}

# Like memories in one half whose clock pins lie within 12 um of each other
# share a group, which keeps each facing pair of banks together.
set reach [expr {12.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
dict for {inst_name place} $places {
  lassign $place x y
  set kind "[[[$block findInst $inst_name] getMaster] getName]_[expr {$y > $middle_y ? "north" : "south"}]"
  set joined ""
  dict for {group members} $groups {
    if {![string match ${kind}_* $group]} {
      continue
    }
    foreach member $members {
      lassign [dict get $places $member] member_x member_y
      if {abs($member_x - $x) + abs($member_y - $y) <= $reach} {
        set joined $group
      }
    }
  }
  if {$joined eq ""} {
    set joined "${kind}_[dict size $groups]"
  }
  dict lappend groups $joined $inst_name
}

# Root beside the register tree root
set source_net [lindex [lsort -unique [lmap pair [concat {*}[dict values $detached]] {lindex $pair 1}]] 0]
set tree_root ""
foreach iterm [$source_net getITerms] {
  if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set tree_root [$iterm getInst]
  }
}

set root_buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] memory_clock_root_buffer]
set root_net    [odb::dbNet_create $block memory_clock_root]
$root_net setSigType CLOCK
[$root_buffer findITerm A] connect $source_net
[$root_buffer findITerm Y] connect $root_net
$root_buffer setLocation {*}[$tree_root getLocation]
$root_buffer setPlacementStatus PLACED

# Launch, relays, group and leaf buffers
set launch_master [$db findMaster BUFx16f_ASAP7_75t_L]
set group_master  [$db findMaster BUFx16f_ASAP7_75t_L]
set dbu           [[ord::get_db_tech] getDbUnitsPerMicron]
set root_place    [$tree_root getLocation]
set branch_cells  [list $root_buffer]
set group_cells   {}
set index 0
dict for {group members} $groups {
  set x [expr {round([tcl::mathop::+ {*}[lmap name $members {lindex [dict get $places $name] 0}]] / [llength $members])}]
  set y [expr {round([tcl::mathop::+ {*}[lmap name $members {lindex [dict get $places $name] 1}]] / [llength $members])}]
  # A hardened block has one clock pin and needs its branch fast: relays
  # every 100 um straight from the root and a leaf at the pin, with no launch
  # or group buffer.
  set is_block [expr {![regexp {^fake} [[[$block findInst [lindex $members 0]] getMaster] getName]]}]

  if {$is_block} {
    set launch_net $root_net
  } else {
    set launch_buffer [odb::dbInst_create $block $launch_master memory_clock_launch_buffer_$index]
    set launch_net    [odb::dbNet_create $block memory_clock_launch_$index]
    $launch_net setSigType CLOCK
    [$launch_buffer findITerm A] connect $root_net
    [$launch_buffer findITerm Y] connect $launch_net
    $launch_buffer setLocation {*}$root_place
    $launch_buffer setPlacementStatus PLACED
    lappend branch_cells $launch_buffer
  }

  # Relays every 60 um of the way keep the clock slew under its limit where
  # the wire has to run round the memories.
  lassign $root_place root_x root_y
  set hop_um [expr {$is_block ? 100.0 : 60.0}]
  set hops [expr {max(2, int(ceil((abs($x - $root_x) + abs($y - $root_y)) / ($hop_um * $dbu))))}]
  set previous_net $launch_net
  set first_relay  ""
  for {set hop 1} {$hop < $hops} {incr hop} {
    set relay_x      [expr {$root_x + ($x - $root_x) * $hop / $hops}]
    set relay_y      [expr {$root_y + ($y - $root_y) * $hop / $hops}]
    set relay_buffer [odb::dbInst_create $block $launch_master memory_clock_relay_buffer_${index}_$hop]
    set relay_net    [odb::dbNet_create $block memory_clock_relay_${index}_$hop]
    $relay_net setSigType CLOCK
    [$relay_buffer findITerm A] connect $previous_net
    [$relay_buffer findITerm Y] connect $relay_net
    $relay_buffer setLocation $relay_x $relay_y
    $relay_buffer setPlacementStatus PLACED
    lappend branch_cells $relay_buffer
    if {$first_relay eq ""} {
      set first_relay [list $relay_buffer $relay_x $relay_y]
    }
    set previous_net $relay_net
  }
  set relay_net $previous_net

  if {$is_block} {
    set group_net $relay_net
  } else {
    set group_buffer [odb::dbInst_create $block $group_master memory_clock_group_buffer_$index]
    set group_net    [odb::dbNet_create $block memory_clock_group_$index]
    $group_net setSigType CLOCK
    [$group_buffer findITerm A] connect $relay_net
    [$group_buffer findITerm Y] connect $group_net
    $group_buffer setLocation $x $y
    $group_buffer setPlacementStatus PLACED
    lappend branch_cells $group_buffer
  }
  dict set group_cells $group $first_relay

  foreach inst_name $members {
    set pin_count   [llength [dict get $detached $inst_name]]
    set leaf_master [$db findMaster [expr {$pin_count > 1 || $is_block ? "BUFx16f_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]]
    set leaf   [odb::dbInst_create $block $leaf_master memory_clock_leaf_$index]
    set branch [odb::dbNet_create $block memory_clock_$index]
    $branch setSigType CLOCK
    [$leaf findITerm A] connect $group_net
    [$leaf findITerm Y] connect $branch
    foreach pair [dict get $detached $inst_name] {
      [lindex $pair 0] connect $branch
    }
    $leaf setLocation {*}[dict get $places $inst_name]
    $leaf setPlacementStatus PLACED
    lappend branch_cells $leaf
    incr index
  }
}
global_connect
detailed_placement

proc group_arrival {detached members} {
  set times {}
  foreach inst_name $members {
    foreach pair [dict get $detached $inst_name] {
      lappend times [pin_arrival "$inst_name/[[[lindex $pair 0] getMTerm] getName]"]
    }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# A block's branch cannot arrive earlier than its relays allow. Where it
# arrives later than BLOCK_EARLY_PS ahead of the registers, the register tree
# is delayed at its root until the registers follow the latest block by that
# much; the other branches are then delayed to their targets below.
estimate_parasitics -placement
set needed $register_mean
dict for {group members} $groups {
  set members_master [[[$block findInst [lindex $members 0]] getMaster] getName]
  if {![regexp {^fake} $members_master]} {
    set needed [expr {max($needed, [group_arrival $detached $members] + [dict get $early_by $members_master])}]
  }
}
set root_stages 0
while {$register_mean < $needed - 10.0 && $root_stages < 24} {
  set root_input [$tree_root findITerm A]
  insert_buffer -net [[$root_input getNet] getName] \
    -load_pins [list "[$tree_root getName]/A"] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name register_clock_delay \
    -location [list [expr {[lindex $root_place 0] / double($dbu)}] [expr {[lindex $root_place 1] / double($dbu)}]]
  foreach iterm [[$root_input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend branch_cells [$iterm getInst]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set register_mean [register_arrival]
  incr root_stages
}
puts [format "register clock arrival: mean %.1f ps after %d root delay stages, blocks need %.1f ps" \
  $register_mean $root_stages $needed]

# Delay stages
dict for {group members} $groups {
  lassign [dict get $group_cells $group] relay_buffer relay_x relay_y
  set members_master [[[$block findInst [lindex $members 0]] getMaster] getName]
  set target [expr {$register_mean - [dict get $early_by $members_master]}]
  set stages 0
  while {[group_arrival $detached $members] < $target - 10.0 && $stages < 16} {
    insert_buffer -net [[[$relay_buffer findITerm A] getNet] getName] \
      -load_pins [list "[$relay_buffer getName]/A"] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name memory_clock_delay \
      -location [list [expr {$relay_x / double($dbu)}] [expr {$relay_y / double($dbu)}]]
    foreach iterm [[[$relay_buffer findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend branch_cells [$iterm getInst]
      }
    }
    detailed_placement
    estimate_parasitics -placement
    incr stages
  }
  puts [format "macro group %s: %.1f ps after %d delay stages, target %.1f ps" $group \
    [group_arrival $detached $members] $stages $target]
}

# Branch report
set branch_file [open $reports/4_1_memory_clocks.rpt w]
puts $branch_file [format "%-40s %-8s %9s %9s" macro pin arrival early]
dict for {inst_name pairs} $detached {
  foreach pair $pairs {
    set pin_name [[[lindex $pair 0] getMTerm] getName]
    set arrival [pin_arrival "$inst_name/$pin_name"]
    puts $branch_file [format "%-40s %-8s %9.1f %9.1f" $inst_name $pin_name $arrival \
      [expr {$register_mean - $arrival}]]
  }
}
close $branch_file
puts [exec cat $reports/4_1_memory_clocks.rpt]
set_dont_touch [lmap cell $branch_cells {$cell getName}]

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
# The scan enable tree is repaired with its case analysis lifted, as at
# placement.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
report_checks -path_delay min -corner fast -group_path_count 5000 -endpoint_path_count 1 \
  -format end > $reports/4_1_hold_ends_before.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $reports/4_1_hold_before.rpt

# The delay cells are barred with the other fractional cells for their pin
# access, but one of them replaces three or four buffers on a hold path.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 30

detailed_placement
optimize_mirroring
check_placement -verbose
source flow/common/check_supplies.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set stage 4_1_cts
source flow/common/report_figures.tcl

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $results/4_1_cts.odb
write_def $results/4_1_cts.def
