# ============================================================================
# ungate_ready.tcl
# ECO database with the HOLD term taken off tile_ready
# ============================================================================

# Equivalence with the patched netlist must fail on this copy: tile_ready and
# the accept logic no longer see the HOLD flop.
source flow/settings.tcl

set case_odb $::env(CASE_ODB)
set case_out $::env(CASE_OUT)
set gate_name eco1_ready_hold

read_db $case_odb
set block [ord::get_db_block]

set gate [$block findInst $gate_name]
if {$gate eq "NULL"} {
  error "no $gate_name in $case_odb"
}
set ready_net [[$gate findITerm A] getNet]
set gated_net [[$gate findITerm Y] getNet]
foreach iterm [$gated_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $ready_net
  }
}
odb::dbInst_destroy $gate
odb::dbNet_destroy $gated_net
puts "Removed $gate_name: tile_ready no longer sees HOLD"

write_db $case_out
