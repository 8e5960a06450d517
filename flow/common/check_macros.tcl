# ============================================================================
# check_macros.tcl  Macro legality: placed, inside, on grid, apart
# ============================================================================

set block     [ord::get_db_block]
set tech      [ord::get_db_tech]
set grid      [$tech getManufacturingGrid]
set core      [$block getCoreArea]
set faults    0
set macros    {}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]

  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "macro $name is not fixed ([$inst getPlacementStatus])"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro $name lies outside the core"
    incr faults
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "macro $name is off the manufacturing grid"
    incr faults
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set box_a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set box_b [[lindex $macros $j] getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
        [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      puts "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr faults
    }
  }
}

puts "macros checked: [llength $macros], faults: $faults"
if {$faults > 0} {
  utl::error FLW 4 "$faults macro placement faults"
}
