# ============================================================================
# bist_active_held.sdc
# Bad input for make named-paths-fails: the functional constraints with the
# BIST active flop's output held by case analysis, as they stood before the
# flop was left free. Every path from the flop is then untimed.
# ============================================================================

source constraints/thebe_tce_func.sdc
set_case_analysis 1 [get_pins bist_active_reg/QN]
