# ============================================================================
# tfu_slice.sdc  Slice constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 937 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  5  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memories have only a typical view, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_32x46 */fakeregfile_64x64}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan muxes and clock gate test pins off, so that
# the chains are timed in shift mode alone.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_max_transition 150 [current_design]
set_max_transition 60 -clock_path [all_clocks]

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Every slice port is registered at both ends, so one budget serves them all.
# scan_en has one too, so that a flow that lifts the case analysis to repair
# hold on the shift paths still times the enable tree.
set slice_inputs [get_ports {
  core_rst_n
  dist_valid dist_clear dist_data[*]
  miss_credit
  fill_valid fill_data[*]
  tex_credit
  scan_en scan_in[*]
}]
set_input_delay {*}$core_outside -max 300 $slice_inputs
set_input_delay {*}$core_outside -min 0   $slice_inputs

set slice_outputs [get_ports {
  dist_credit dist_clear_done
  miss_valid miss_addr[*]
  fill_credit
  tex_valid tex_data[*]
  scan_out[*]
}]
set_output_delay {*}$core_outside -max 300 $slice_outputs
set_output_delay {*}$core_outside -min 0   $slice_outputs
