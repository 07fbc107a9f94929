# ============================================================================
# thebe_tce_func.sdc
# Functional mode: core at 1 GHz, register port at 250 MHz
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk  -period 4000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Test pins are held low outside test, which selects the reset synchronizers
# and disables scan shift and the clock gates' test enable
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan inputs are ignored outside shift and reach only the deselected
# scan-data inputs, so they are held too
set_case_analysis 0 [get_ports {scan_in[*]}]

# The BIST active flop is left free. It switches at a core edge while tiles
# flow, at the start and at the end of a run, so its paths to tile_ready, to
# the ingress accept logic, to STATUS and to every macro wrapper's
# multiplexers and clock gate enable are timed here at 1.0 GHz, and both
# inputs of each wrapper multiplexer are timed with it.

# ============================================================================
# Ports
# ============================================================================

source [file join [file dirname [info script]] thebe_tce_common.sdc]
source [file join [file dirname [info script]] thebe_tce_ports.sdc]

# ============================================================================
# Scan
# ============================================================================

# The scan outputs carry the last flop of each chain, which nobody observes
# outside shift
set_false_path -to [get_ports {scan_out[*]}]
