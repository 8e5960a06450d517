# ============================================================================
# tfu_top_shift.sdc  Top-level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk  -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold  5  [get_clocks {core_clk reg_clk}]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memories have only a typical view, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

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

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk ports
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set core_inputs [get_ports {
  hit_valid hit_data[*]
  l2_req_ready l2_fill_valid l2_fill_id[*] l2_fill_data[*]
  ret_ready
  bvh_in_valid bvh_in_data[*]
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0    $core_inputs

set core_outputs [get_ports {
  hit_ready
  l2_req_valid l2_req_addr[*] l2_req_id[*]
  ret_valid ret_data[*]
  bvh_out_valid bvh_out_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}]
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ----------------------------------------------------------------------------
# reg_clk ports
# ----------------------------------------------------------------------------

set reg_outside [at_mean_arrival reg_clk]

set reg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[8]}]
set_input_delay {*}$reg_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_outside -min 0    $reg_inputs

set reg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[8]}]
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0    $reg_outputs

# ----------------------------------------------------------------------------
# Resets and clock crossings
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] tfu_top_crossings.sdc]
