# ============================================================================
# thebe_tce_shift.sdc
# Scan shift mode: both clocks at 100 MHz
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk  -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Test pins are held high in shift, which bypasses the reset synchronizers,
# selects the scan-data inputs and opens every clock gate
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] thebe_tce_common.sdc]
source /opt/signoff/sdc.tcl

# ============================================================================
# core_clk ports
# ============================================================================

# In test mode the resets bypass their synchronizers and act as synchronous
# inputs, and the tester drives every pin against the shift clock
set core_outside [at_mean_arrival core_clk]
set core_inputs  [get_ports {core_rst_n tile_data[*] tile_tag[*] tile_valid code_ready
                             test_mode scan_en scan_in[0] scan_in[1] scan_in[2]
                             scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
                             scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                             scan_in[14]}]
set core_outputs [get_ports {tile_ready code_data[*] code_error[*] code_tag[*] code_mode[*]
                             code_valid bist_done bist_fail scan_out[0] scan_out[1]
                             scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                             scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ============================================================================
# reg_clk ports, chain 15
# ============================================================================

set reg_outside [at_mean_arrival reg_clk]
set reg_inputs  [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[15]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]

set_input_delay  {*}$reg_outside -max 4000 $reg_inputs
set_input_delay  {*}$reg_outside -min 0    $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0    $reg_outputs

# ============================================================================
# Resets
# ============================================================================

# Test mode takes each reset past its synchronizer, whose cleared flops
# nothing reads in shift. Removal at their clear pins is therefore no real
# check and is cut. The direct reset paths keep their hold checks.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}] \
  -to [get_pins {u_core_reset.stage1_q_reg/RESETN u_core_reset.stage2_q_reg/RESETN
                 u_reg_reset.stage1_q_reg/RESETN u_reg_reset.stage2_q_reg/RESETN}]

# ============================================================================
# BIST
# ============================================================================

# bist_start stays asynchronous in shift and enters a two-flop synchronizer.
# The shift port budget bounds it, and the synchronizer, not a hold check,
# guards it.
set_max_delay 4000 -ignore_clock_latency -from [get_ports bist_start]
set_false_path -hold -from [get_ports bist_start]
