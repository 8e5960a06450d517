# ============================================================================
# tfu_slice_shift.sdc  B0 slice constraints, scan shift mode
# ============================================================================

source [file join [file dirname [info script]] .. tfu_slice_shift.sdc]

# ----------------------------------------------------------------------------
# B0 stepping
# ----------------------------------------------------------------------------

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 110 [current_design]
set_max_transition 60 -clock_path [all_clocks]
