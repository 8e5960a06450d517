# ============================================================================
# check_supplies.tcl  Count supply pins left off the grid
# ============================================================================

global_connect

set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "supply pins left open: $open_supplies"

if {$open_supplies > 0} {
  utl::error FLW 3 "$open_supplies supply pins are not connected"
}
