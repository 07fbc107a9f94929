# ============================================================================
# write_netlist.tcl
# Verilog netlist of a layout database for simulation
# ============================================================================

read_db $::env(NETLIST_ODB)
write_verilog -remove_cells [list TAPCELL* FILLER* DECAP*] $::env(NETLIST_OUT)
