# ============================================================================
# long_nets.tcl  Layers of long port nets and crosstalk repair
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

# ----------------------------------------------------------------------------
# Crosstalk cures
# ----------------------------------------------------------------------------

# Repair buffers nets into and over the slices and the memories against
# crosstalk by default, which no limit of the specification asks for and the
# sign-off timing does not analyze. It took 5,340 buffers at the top's global
# route. The setting is kept in the database.
set_signoff_parts -noise_cures 0
