# ============================================================================
# long_nets.tcl  Upper layers for port nets that cross a block
# ============================================================================

# Pins on M6 stand on the die edge beyond a block, so their nets cross it on
# M6 and M7. Repair would otherwise judge them on average layers and string
# buffers that can only stand on either side of the block.
set long_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend long_nets [[$bterm getNet] getName]
      }
    }
  }
}
set long_nets [lsort -unique $long_nets]
if {[llength $long_nets] > 0} {
  set_net_routing -layers M6-M7 [get_nets $long_nets]
}
puts "port nets held to M6 and M7: [llength $long_nets]"
