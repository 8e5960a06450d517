# ============================================================================
# tfu_top_crossings.sdc  Reset inputs and register port clock crossing
# ============================================================================

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets go straight into two-stage synchronizers. Bound the wire to the
# first stage to one core period and drop hold, since the release is resolved
# by the synchronizer and not by the path delay.
set_max_delay 937 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# A zero input delay on each reset's own clock gives the bound above an
# arrival, so the first synchronizer stages are not left unconstrained.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
# reg_clk to core_clk handshake
# ----------------------------------------------------------------------------

# The request crosses through a synchronizer, and address, write flag and data
# are held stable while it is high. Bound the skew between the bits to one core
# period and drop hold, which has no meaning between unrelated clocks.
set_max_delay 937 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# The acknowledge crosses back through a synchronizer, with the read data held
# stable while it is high. Same bound and reason as the request side.
set_max_delay 937 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
