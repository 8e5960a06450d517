# ============================================================================
# memory_clock.tcl  Clock arrival and slack at every memory clock pin
# ============================================================================

set corner $::env(CORNER)
if {$corner eq "SS"} {
  set side max
} elseif {$corner eq "FF"} {
  set side min
} else {
  error "corner $corner is neither SS nor FF"
}

foreach file [concat $::env(LEF_FILES) $::env(LIB_FILES) $::env(DEF_FILE) $::env(SPEF_FILE) $::env(SDC_FILE)] {
  if {![file isfile $file]} {
    error "$file is missing"
  }
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The timer only warns of a name that it cannot find in the parasitics or
# the constraints, so any warning while they are read stops the run.
proc read_strictly {command file} {
  with_output_to_variable text {
    $command $file
  }
  puts -nonewline $text
  if {[regexp -line {^.*(WARNING|ERROR|not found|does nothing).*$} $text line]} {
    error "$file: $line"
  }
}

# Port budgets count from the mean register arrival on extracted wires, as
# at sign-off, so the parasitics are read before the constraints and again
# after them for the loads that the constraints set.
set ::clock_tree_built 1
read_strictly read_spef $::env(SPEF_FILE)
read_strictly read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_strictly read_spef $::env(SPEF_FILE)

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------

# A memory is known by its Liberty memory group, and a clock pin by its
# Liberty clock attribute, since a write clock launches nothing and is no
# register clock to the timer.
set memories {}
set clock_pins {}
foreach cell [get_cells *] {
  if {![get_property $cell is_memory]} {
    continue
  }
  lappend memories $cell
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property [get_property $pin liberty_port] is_clock]} {
      lappend clock_pins $pin
    }
  }
}
if {[llength $clock_pins] != $::env(CLOCK_PINS)} {
  error "[llength $clock_pins] memory clock pins found in [llength $memories] memories, not $::env(CLOCK_PINS)"
}

# Arrivals and slacks come in the constraints' unit, ps. An unconstrained
# pin reads INF, so every figure must be a finite number.
proc finite {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "$what has no timed value ($value)"
  }
  return $value
}

# Clock arrival, late at SS and early at FF
set rows {}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set arrival [finite [get_property $pin arrival_${side}_rise] "clock arrival at $name"]
  set slew [finite [get_property $pin slew_${side}_rise] "clock slew at $name"]
  lappend rows [list $name [get_full_name [get_cells -of_objects $pin]] $arrival $slew]
}

# ----------------------------------------------------------------------------
# Memory slacks
# ----------------------------------------------------------------------------

# A pin's slack is that of the worst path through it, so the output pins
# give the paths that the memory launches.
set slacks [dict create]
foreach memory $memories {
  set name [get_full_name $memory]
  foreach direction {input output} {
    foreach check {max min} {
      set worst ""
      foreach pin [get_pins -of_objects $memory -filter "direction == $direction"] {
        if {[get_property [get_property $pin liberty_port] is_clock]} {
          continue
        }
        set slack [get_property $pin slack_$check]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          continue
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      dict set slacks $name $direction $check [finite $worst "every $direction of $name for $check"]
    }
  }
}

# ----------------------------------------------------------------------------
# Register clock arrivals
# ----------------------------------------------------------------------------

# The level's own registers on the memories' clock, read on the same side as
# the memory pins, so that the memories' advance on them compares like with
# like. Memories and hardened blocks are left out.
set clock [get_clocks $::env(CLOCK_NAME)]
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    continue
  }
  lappend arrivals [finite [get_property $pin arrival_${side}_rise] "clock arrival at [get_full_name $pin]"]
}
if {[llength $arrivals] == 0} {
  error "no register of $::env(CLOCK_NAME) found"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set level [current_design]
set table [open $::env(OUT_FILE).part w]
puts $table [join {level run corner pin memory arrival_ps slew_ps setup_in_ps setup_out_ps hold_in_ps hold_out_ps
  registers register_mean_ps register_spread_ps} \t]
foreach row [lsort -index 0 $rows] {
  lassign $row name memory arrival slew
  set figures [list $arrival $slew \
    [dict get $slacks $memory input max] [dict get $slacks $memory output max] \
    [dict get $slacks $memory input min] [dict get $slacks $memory output min]]
  puts $table [join [list $level $::env(RUN_NAME) $corner $name $memory {*}[lmap value $figures { format %.2f $value }] \
    [llength $arrivals] [format %.2f $mean] [format %.2f $spread]] \t]
}
close $table
file rename -force $::env(OUT_FILE).part $::env(OUT_FILE)
puts [exec cat $::env(OUT_FILE)]
