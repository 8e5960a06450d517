# ============================================================================
# read_views.tcl  Technology, cell and macro views
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# From the clock tree on, the slow and fast corners are loaded together so
# that setup and hold are repaired at once. The macros have one view, which
# serves both.
set fast_libs [expr {[info exists ::env(FAST_LIB_FILES)] ? $::env(FAST_LIB_FILES) : ""}]

if {$fast_libs eq ""} {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
} else {
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $fast_libs $::env(FAST_MACRO_LIB_FILES)] {
    read_liberty -corner fast $lib
  }
}

set_dont_use $::env(DONT_USE_CELLS)

set_thread_count $::env(THREADS)
