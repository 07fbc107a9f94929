# ============================================================================
# pin_order_case.tcl
# Places the pins of a floorplan from a given pin order
# ============================================================================

# PIN_ODB is a floorplan database and PIN_ORDER a pin order file, good or bad.
# Prints PASS when every port lands where listed, FAIL with the reason else.

source flow/common.tcl

read_db $::env(PIN_ODB)
if {[catch {place_ports_from $::env(PIN_ORDER)} message]} {
  puts "FAIL $message"
  exit 1
}
puts "PASS [llength [signal_bterms]] ports placed from $::env(PIN_ORDER)"
