# ============================================================================
# 2_3_scan.tcl  Swap of every plain flop for its scan twin
# ============================================================================

source flow/common/read_views.tcl

set results $::env(RESULTS_DIR)
read_db $results/2_2_pdn.odb
source flow/common/read_constraints.tcl

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The router has no scan insertion. Each DFFHQNxN is replaced by SDFHxN of the
# same drive, which has the same D, CLK and QN pins, with SE on scan_en. SI
# stays open until the chains are stitched by location after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive]} {
    continue
  }
  set scan_master [$db findMaster [string map [list x1 x$drive] $::env(SCAN_FLOP)]]
  if {$scan_master eq "NULL"} {
    utl::error FLW 10 "no scan flop of drive $drive for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}
puts "flops swapped for scan flops: $swapped"

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left > 0} {
  utl::error FLW 11 "$left plain flops are left"
}

source flow/common/check_supplies.tcl

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $results/2_3_scan.odb
write_def $results/2_3_scan.def
