# ============================================================================
# thebe_tce_common.sdc
# Port environment, derates and clock crossings
# ============================================================================

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register-file macros have a typical view only, so they take a wider
# derate at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# ============================================================================
# reg_clk to core_clk
# ============================================================================

# The request crosses through a two-flop synchronizer, and address, write flag
# and write data are held while it is high. A core period bounds the arrival
# so the qualified fields settle before the synchronized request, and hold
# does not apply between the asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# ============================================================================
# core_clk to reg_clk
# ============================================================================

# The acknowledge returns through a two-flop synchronizer, and the read data
# is held in core flops until the handshake returns to idle. A register
# period bounds the arrival, and hold does not apply between the clocks.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
