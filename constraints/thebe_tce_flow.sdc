# ============================================================================
# thebe_tce_flow.sdc
# Implementation constraints covering func, bist and shift
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk  -period 4000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Ports
# ============================================================================

# Neither the test pins nor BIST are held by case analysis here, so repair
# sees functional, BIST and scan shift paths together, shift hold included
source [file join [file dirname [info script]] thebe_tce_common.sdc]
source [file join [file dirname [info script]] thebe_tce_ports.sdc]

# ============================================================================
# Test pins
# ============================================================================

# Test mode and scan enable are timed as ordinary core inputs, so that repair
# sees the reset bypass and the scan enable tree
set_input_delay {*}$core_outside -max 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {test_mode scan_en}]

# Chains 0 to 14 shift on core_clk and chain 15 on reg_clk. The chain heads
# get hold repair from these delays.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                 scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                                 scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]

set_input_delay {*}$core_outside -max 0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$reg_outside  -max 0 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside  -min 0 [get_ports {scan_in[15]}]
