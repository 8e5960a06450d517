# ============================================================================
# power_estimate.tcl  Flow power estimate of a stage on the workload
# ============================================================================

# Environment: DB_FILE, LIB_FILES (typical corner, macros included),
# SDC_FILE, ACTIVITY_FILE (sign-off's activity of the workload), optional
# SPEF_FILE, PARASITICS (placement or global_routing) and OUT_FILE.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  if {$::env(PARASITICS) eq "global_routing"} {
    global_route -congestion_iterations 100
  }
  estimate_parasitics -$::env(PARASITICS)
}

# Workload activity
# The activity file gives toggle density (per second) and duty for the pins
# of the signed-off netlist. Only driver pins and ports are annotated, so
# that cells which a layout added take the activity of the net they sit on.
set period [get_property [lindex [all_clocks] 0] period]
set annotated 0
set missing 0
set handle [open $::env(ACTIVITY_FILE)]
while {[gets $handle line] >= 0} {
  if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    continue
  }
  set name [string map {\\\[ [ \\\] ] \\$ $} $name]
  set dot [string last . $name]
  set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  if {$dot < 0 || [llength $port] == 1} {
    if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
      set_power_activity -input_ports $port -activity [expr {$density * $period * 1e-12}] -duty $duty
      incr annotated
    }
    continue
  }
  set pin_name [string range $name [expr {$dot + 1}] end]
  if {$pin_name ni {Y Q QN GCLK rd_out CON SN}} {
    if {![string match rd_out* $pin_name]} {
      continue
    }
  }
  set instance [string range $name 0 [expr {$dot - 1}]]
  set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $instance]/[string map {[ \\[ ] \\]} $pin_name]"]
  if {[llength $pin] != 1} {
    incr missing
    continue
  }
  set_power_activity -pins $pin -activity [expr {$density * $period * 1e-12}] -duty $duty
  incr annotated
}
close $handle
puts "activity: $annotated pins and ports annotated, $missing driver pins not in this netlist"
if {$annotated == 0} {
  utl::error FLW 30 "no activity of $::env(ACTIVITY_FILE) matches this netlist"
}

# Report
with_output_to_variable power_report {
  report_power
}
puts $power_report
puts "The memories' fixed share of the limits (power.macro_mw) is not included."
if {[info exists ::env(OUT_FILE)]} {
  set out [open $::env(OUT_FILE) w]
  puts $out $power_report
  close $out
}
