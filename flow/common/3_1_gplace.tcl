# ============================================================================
# 3_1_gplace.tcl  Global placement and scan stitching by location
# ============================================================================

source flow/common/read_views.tcl

set results $::env(RESULTS_DIR)
read_db $results/2_3_scan.odb
source flow/common/read_constraints.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Timing-driven mode is left off. At the top it strung chains of buffers on
# the pass-through inputs that later repair could not take out, and plain
# placement with repair afterwards ended 100 ps better.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The clock of a flop is the port reached back through buffers and clock
# gates.
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" &&
          [[$input getMTerm] getName] in {CLK A}} {
        return [clock_root [$input getNet]]
      }
    }
  }
  return unknown
}

set flop_file [open $results/3_1_flops.tsv w]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  set box   [$inst getBBox]
  set x     [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y     [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts $flop_file "[$inst getName]\t$clock\t$x\t$y"
}
close $flop_file

puts [exec $::env(PYTHON) flow/common/scan_chains.py $results/3_1_flops.tsv \
  $::env(SCAN_PLAN) stage1_q $results/3_1_scan_chains.tsv]

set chains {}
set chain_file [open $results/3_1_scan_chains.tsv]
while {[gets $chain_file line] >= 0} {
  lassign [split $line "\t"] chain position name
  dict lappend chains $chain $name
}
close $chain_file

set buffer_master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
# A chain that enters a hardened block (the top's chains 0 to 7 through the
# slices) starts its own flops behind the block's scan output of that chain.
proc chain_start {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "scan_in\[$chain\]"} {
        set next $inst
      }
    }
    if {$next eq ""} {
      return $net
    }
    set out [$next findITerm "scan_out\[$chain\]"]
    set net [$out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$next getName]_scan_out_$chain"]
      $out connect $net
    }
  }
}

dict for {chain names} $chains {
  set previous [chain_start $block $chain]

  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The scan output was tied low in synthesis. Its tie cell goes, and a
  # buffer beside the last flop drives the port.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last_box [[$block findInst [lindex $names end]] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED
}

source flow/common/check_timing_setup.tcl
source flow/common/check_supplies.tcl
source flow/common/check_macros.tcl

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $results/3_1_gplace.odb
write_def $results/3_1_gplace.def
