# ============================================================================
# thebe_tce_bist.sdc
# BIST mode: March C- on the macros, core at 1 GHz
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

# This mode times a BIST run between its first and last edge, while the
# BIST active flop stays high and the macro wrappers select the controller's
# inputs. The flop has only an inverted output: its QN is held low. Its own
# edges, which start and end a run at 1.0 GHz, are timed in the functional
# mode, which leaves it free.
set_case_analysis 0 [get_pins bist_active_reg/QN]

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
