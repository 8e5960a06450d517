# ============================================================================
# routed_repair.tcl  D0 routed repair, then flop threshold voltage
# ============================================================================

source tools/hooks/routed_repair.tcl

# Flop threshold voltage
# A scan flop of the slower threshold voltage draws about 8% less clock
# energy and has the same footprint and pins, so the swap needs no new
# wiring. Flops with setup slack on both sides are swapped on the extracted
# route, and any that leaves a setup or hold margin short goes back.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set setup_margin [expr {$::env(FLOP_SETUP_MARGIN_PS) + $::env(FLOP_SWAP_PS)}]
set swapped 0
foreach flop [get_cells -filter "ref_name == SDFHx1_ASAP7_75t_L"] {
  set launch  [get_property [get_pins -of_objects $flop -filter "direction == output"] slack_max]
  set capture [get_property [get_pins -of_objects $flop -filter "lib_pin_name == D"] slack_max]
  if {[string is double -strict $launch] && [string is double -strict $capture] &&
      min($launch, $capture) > $setup_margin} {
    replace_cell $flop SDFHx1_ASAP7_75t_R
    incr swapped
  }
}

set reverted 0
foreach flop [get_cells -filter "ref_name == SDFHx1_ASAP7_75t_R"] {
  set setup [get_property [get_pins -of_objects $flop -filter "direction == output"] slack_max]
  set setup [expr {min($setup, [get_property [get_pins -of_objects $flop -filter "lib_pin_name == D"] slack_max])}]
  set hold 1e9
  foreach pin_name {D SI} {
    set slack [get_property [get_pins -of_objects $flop -filter "lib_pin_name == $pin_name"] slack_min]
    if {[string is double -strict $slack]} {
      set hold [expr {min($hold, $slack)}]
    }
  }
  if {$setup < $::env(FLOP_SETUP_MARGIN_PS) || $hold < $::env(FLOP_HOLD_MARGIN_PS)} {
    replace_cell $flop SDFHx1_ASAP7_75t_L
    incr reverted
  }
}

puts "flops swapped to the slower threshold voltage: $swapped, taken back for timing: $reverted"

# Logic threshold voltage
# Logic off the clock network moves one threshold voltage slower where its
# output has LOGIC_SWAP_PS of setup slack beyond the margin, and goes back
# where a path then falls short.
set original {}
foreach cell [get_cells -filter "is_sequential == false && is_macro == false"] {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)(_SL|_L)$} $master -> stem flavour] || [regexp {^(ICG|TAP|FILL|DECAP|TIE)} $master]} {
    continue
  }
  set instance [sta::sta_to_db_inst $cell]
  if {[$instance isDoNotTouch]} {
    continue
  }
  set on_clock 0
  foreach iterm [$instance getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {$on_clock || [llength $outputs] != 1} {
    continue
  }
  set slack [get_property $outputs slack_max]
  if {![string is double -strict $slack] || $slack < $::env(FLOP_SETUP_MARGIN_PS) + $::env(LOGIC_SWAP_PS)} {
    continue
  }
  set target "$stem[expr {$flavour eq "_SL" ? "_L" : "_R"}]"
  if {[llength [get_lib_cells -quiet */$target]] > 0} {
    replace_cell $cell $target
    dict set original [get_full_name $cell] $master
  }
}
set logic_reverted 0
dict for {name master} $original {
  set outputs [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "direction == output"]
  set hold [get_property $outputs slack_min]
  if {[get_property $outputs slack_max] < $::env(FLOP_SETUP_MARGIN_PS) ||
      ([string is double -strict $hold] && $hold < $::env(FLOP_HOLD_MARGIN_PS))} {
    replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $master
    dict unset original $name
    incr logic_reverted
  }
}
puts "logic cells swapped to a slower threshold voltage: [expr {[dict size $original] + $logic_reverted}], taken back for timing: $logic_reverted"

# A slower cell drives less, so a swapped cell whose output net then breaks
# the transition limit goes back too. The scan enable is checked with its
# case analysis lifted, as in shift mode.
unset_case_analysis [get_ports scan_en]
foreach flop [get_cells -filter "ref_name == SDFHx1_ASAP7_75t_R"] {
  dict set original [get_full_name $flop] SDFHx1_ASAP7_75t_L
}
set slew_reverted 0
for {set round 0} {$round < 5} {incr round} {
  with_output_to_variable slew_report {
    report_check_types -max_slew -violators
  }
  set weak {}
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {[llength $pin] != 1} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if {[dict exists $original $name]} {
        lappend weak $name
      }
    }
  }
  if {[llength $weak] == 0} {
    break
  }
  foreach name [lsort -unique $weak] {
    replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] [dict get $original $name]
    dict unset original $name
    incr slew_reverted
  }
}
set_case_analysis 0 [get_ports scan_en]
puts "cells taken back for transition: $slew_reverted"

puts [format "worst slack after the swap: setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
