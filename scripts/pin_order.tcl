# ============================================================================
# pin_order.tcl
# Writes the pin order table of a placed database
# ============================================================================

# Used once, on run 006's placement, to write constraints/thebe_tce.pins:
#   RESULT_DIR=build/thebe_tce KIT_DIR=build/kit THREADS=1 FLOW_HOME=/opt/orfs/flow \
#   PIN_ODB=build/thebe_tce/4_place.odb PIN_OUT=constraints/thebe_tce.pins \
#   openroad -no_init -exit scripts/pin_order.tcl

source flow/common.tcl

read_db $::env(PIN_ODB)
write_pin_order $::env(PIN_OUT)
