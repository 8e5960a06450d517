# ============================================================================
# 8_1_edit.tcl  B0 edits on the frozen base and their legal places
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
# Edits
# ----------------------------------------------------------------------------

# Logic, pins and the clock tree stay as they are, so that the netlist is
# the base's with buffers added and cells resized.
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

# Transition faults are mended at their driver. A delay cell would be
# resized to a plain buffer and lose the hold time that it was placed for,
# so a delay cell over the limit gets a buffer behind it instead.
proc hold_delay_cells {block} {
  foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
hold_delay_cells $block

# At the top, the port-bus nets over the slices stand on the tracks of the
# port-track stage (8_0). A resized driver that the legalizer shifts takes
# its port net off its track and the port nets beside it make way with
# detours (run 026), so these nets and the cells on them stay as they are.
if {[info exists ::env(PORT_TRACK_PLAN)] && $::env(PORT_TRACK_PLAN) ne ""} {
  source $::env(PORT_TRACK_PLAN)
  set kept 0
  foreach {name target} $port_track_targets {
    set net [$block findNet $name]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
      incr kept
    }
  }
  puts "port-track nets kept: [expr {[llength $port_track_targets] / 2}], with $kept cell pins"
}

# The scan enable is held by case analysis, which the repair would leave
# out, so its tree is judged with the case analysis lifted, as in the base
# flow. The scan flops' SI checks stay timed under the case analysis.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN_PCT)
set_case_analysis 0 [get_ports scan_en]

# Hold, with cells placed next to the endpoint. The delay cells are allowed
# as in the base flow.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -skip_cell_moves -skip_last_gasp \
  -skip_pin_swap -skip_gate_cloning -hold_missed_only -max_buffer_percent 10
hold_delay_cells $block
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN_PCT)
set_case_analysis 0 [get_ports scan_en]

# Setup, where the hold cells took too much
if {[sta::worst_slack_cmd max] * 1e12 < $::env(SETUP_MARGIN_PS)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_cell_moves -skip_last_gasp \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
}

report_state $reports/8_1_after_edits.rpt

# ----------------------------------------------------------------------------
# Changed cells
# ----------------------------------------------------------------------------

set cells_file [open $results/8_1_cells.tsv w]
set changes [dict create new 0 resized 0 swapped 0 shifted 0 removed 0]
set current [dict create]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  dict set current $name 1
  # New cells aim at the place that the repair gave them, the others at
  # their base place.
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
    dict incr changes removed
    puts "removed by repair: $name ($master)"
  }
}
puts "ECO cells: [dict get $changes new] new, [dict get $changes resized] resized,\
  [dict get $changes swapped] swapped, [dict get $changes shifted] shifted by repair,\
  [dict get $changes removed] removed"
if {[dict get $changes removed] > 0} {
  utl::error FLW 30 "the edits removed base cells"
}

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
