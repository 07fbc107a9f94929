# ============================================================================
# thebe_tce_ports.sdc
# Functional port budgets, resets, BIST and scan outputs
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Tile input, core_clk
# ============================================================================

set core_outside [at_mean_arrival core_clk]
set tile_inputs  [get_ports {tile_data[*] tile_tag[*] tile_valid}]

set_input_delay  {*}$core_outside -max 400 $tile_inputs
set_input_delay  {*}$core_outside -min 0   $tile_inputs
set_output_delay {*}$core_outside -max 400 [get_ports tile_ready]
set_output_delay {*}$core_outside -min 0   [get_ports tile_ready]

# ============================================================================
# Code output, core_clk
# ============================================================================

set code_outputs [get_ports {code_data[*] code_error[*] code_tag[*] code_mode[*] code_valid}]

set_output_delay {*}$core_outside -max 500 $code_outputs
set_output_delay {*}$core_outside -min 0   $code_outputs
set_input_delay  {*}$core_outside -max 500 [get_ports code_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports code_ready]

# ============================================================================
# Register port, reg_clk
# ============================================================================

set reg_outside [at_mean_arrival reg_clk]
set reg_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$reg_outside -max 1800 $reg_inputs
set_input_delay  {*}$reg_outside -min 0    $reg_inputs
set_output_delay {*}$reg_outside -max 1800 $reg_outputs
set_output_delay {*}$reg_outside -min 0    $reg_outputs

# ============================================================================
# Resets
# ============================================================================

# The resets are asynchronous and, outside test mode, reach only the clear
# pins of their reset synchronizers. A period of the clock they are released
# on bounds them, and the synchronizer, not a hold check, guards the release.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# ============================================================================
# BIST
# ============================================================================

# bist_start is asynchronous and enters a two-flop synchronizer. A core
# period bounds it, and the synchronizer, not a hold check, guards it.
set_max_delay 1000 -ignore_clock_latency -from [get_ports bist_start]
set_false_path -hold -from [get_ports bist_start]

# bist_done and bist_fail hold their value from the end of a run until the
# next start and are read as asynchronous status, so a bound replaces the
# port budget and no hold applies.
set_max_delay 4000 -ignore_clock_latency -to [get_ports {bist_done bist_fail}]
set_false_path -hold -to [get_ports {bist_done bist_fail}]

# ============================================================================
# Scan outputs
# ============================================================================

# Chains 0 to 14 shift on core_clk and chain 15 on reg_clk
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_output_delay {*}$core_outside -max 0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$reg_outside  -max 0 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside  -min 0 [get_ports {scan_out[15]}]
