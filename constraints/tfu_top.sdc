# ============================================================================
# tfu_top.sdc  Top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 937  [get_ports core_clk]
create_clock -name reg_clk  -period 5000 [get_ports reg_clk]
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

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

# Hit intake, west
set_input_delay  {*}$core_outside -max 420 [get_ports {hit_valid hit_data[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$core_outside -max 420 [get_ports hit_ready]
set_output_delay {*}$core_outside -min 0   [get_ports hit_ready]

# L2 request and fill, east
set_input_delay  {*}$core_outside -max 515 [get_ports {l2_req_ready l2_fill_valid l2_fill_id[*] l2_fill_data[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {l2_req_ready l2_fill_valid l2_fill_id[*] l2_fill_data[*]}]
set_output_delay {*}$core_outside -max 515 [get_ports {l2_req_valid l2_req_addr[*] l2_req_id[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {l2_req_valid l2_req_addr[*] l2_req_id[*]}]

# Shader return, north
set_input_delay  {*}$core_outside -max 470 [get_ports ret_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports ret_ready]
set_output_delay {*}$core_outside -max 470 [get_ports {ret_valid ret_data[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {ret_valid ret_data[*]}]

# BVH pass-through, east in and west out
set_input_delay  {*}$core_outside -max 470 [get_ports {bvh_in_valid bvh_in_data[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {bvh_in_valid bvh_in_data[*]}]
set_output_delay {*}$core_outside -max 470 [get_ports {bvh_out_valid bvh_out_data[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {bvh_out_valid bvh_out_data[*]}]

# Scan chains 0 to 7 and the enable, half a period. scan_en has a budget so
# that a flow that lifts the case analysis still times the enable tree.
set_input_delay  {*}$core_outside -max 469 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max 469 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# ----------------------------------------------------------------------------
# reg_clk interfaces
# ----------------------------------------------------------------------------

set reg_outside [at_mean_arrival reg_clk]

# Register port, south
set_input_delay  {*}$reg_outside -max 2000 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$reg_outside -min 0    [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$reg_outside -max 2000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0    [get_ports {cfg_ack cfg_rdata[*]}]

# Scan chain 8, half a period
set_input_delay  {*}$reg_outside -max 2500 [get_ports {scan_in[8]}]
set_input_delay  {*}$reg_outside -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$reg_outside -max 2500 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -min 0    [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Resets and clock crossings
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] tfu_top_crossings.sdc]
