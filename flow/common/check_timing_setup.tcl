# ============================================================================
# check_timing_setup.tcl  Stop on unclocked or unconstrained endpoints
# ============================================================================

with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks \
    -multiple_clock
}
puts -nonewline $setup_log

set setup_faults [regexp -all -line \
  {unconstrained endpoint|unclocked|multiple clocks|not connected to a clock} $setup_log]
if {$setup_faults > 0} {
  utl::error FLW 2 "check_setup found unconstrained or unclocked endpoints"
}
