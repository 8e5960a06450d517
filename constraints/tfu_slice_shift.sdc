# ============================================================================
# tfu_slice_shift.sdc  Slice constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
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

# Shift mode selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_max_transition 150 [current_design]
set_max_transition 60 -clock_path [all_clocks]

# ----------------------------------------------------------------------------
# core_clk ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set data_inputs [get_ports {
  core_rst_n
  dist_valid dist_clear dist_data[*]
  miss_credit
  fill_valid fill_data[*]
  tex_credit
  scan_in[*]
}]
set_input_delay {*}$core_outside -max 4000 $data_inputs
set_input_delay {*}$core_outside -min 0    $data_inputs

set data_outputs [get_ports {
  dist_credit dist_clear_done
  miss_valid miss_addr[*]
  fill_credit
  tex_valid tex_data[*]
  scan_out[*]
}]
set_output_delay {*}$core_outside -max 4000 $data_outputs
set_output_delay {*}$core_outside -min 0    $data_outputs
