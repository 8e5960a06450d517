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

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}

set_dont_use $::env(DONT_USE_CELLS)

set_thread_count $::env(THREADS)
