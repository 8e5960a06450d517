# ============================================================================
# tfu_top_flow.sdc  Layout margins on the top's core_clk outputs
# ============================================================================

# The layout flow alone reads this file, after the top's constraints. In flat
# timing of the whole unit the port budgets count from a slice register, whose
# clock branch leaves the top's at the clock port, so an output path there has
# no common clock path to give back its derate. It lost up to 73 ps of setup
# and 44 ps of hold against the top's own timing (run 016). The flow therefore
# closes the top's outputs with that much more margin than the budgets give.

set setup_margin 80
set hold_margin  50
set core_outside [at_mean_arrival core_clk]

# Hit intake, west
set_output_delay {*}$core_outside -max [expr {420 + $setup_margin}] [get_ports hit_ready]
set_output_delay {*}$core_outside -min [expr {-$hold_margin}]       [get_ports hit_ready]

# L2 request, east
set_output_delay {*}$core_outside -max [expr {515 + $setup_margin}] [get_ports {l2_req_valid l2_req_addr[*] l2_req_id[*]}]
set_output_delay {*}$core_outside -min [expr {-$hold_margin}]       [get_ports {l2_req_valid l2_req_addr[*] l2_req_id[*]}]

# Shader return, north
set_output_delay {*}$core_outside -max [expr {470 + $setup_margin}] [get_ports {ret_valid ret_data[*]}]
set_output_delay {*}$core_outside -min [expr {-$hold_margin}]       [get_ports {ret_valid ret_data[*]}]

# BVH pass-through, west out
set_output_delay {*}$core_outside -max [expr {470 + $setup_margin}] [get_ports {bvh_out_valid bvh_out_data[*]}]
set_output_delay {*}$core_outside -min [expr {-$hold_margin}]       [get_ports {bvh_out_valid bvh_out_data[*]}]

# Scan chains 0 to 7
set_output_delay {*}$core_outside -max [expr {469 + $setup_margin}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min [expr {-$hold_margin}]       [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
