# ============================================================================
# rotate_macro.tcl
# Placed database with one macro turned R180
# ============================================================================

# The floorplan check must fail on this copy: the macro's pins then face
# away from its channel and its orientation is neither R0 nor MY.
source flow/settings.tcl

# A planted fault names the final database as both input and output
set case_odb [expr {[info exists ::env(CASE_ODB)] ? $::env(CASE_ODB) : "$result_dir/4_place.odb"}]
set case_out [expr {[info exists ::env(CASE_OUT)] ? $::env(CASE_OUT) : "$result_dir/cases/rotated_macro.odb"}]

read_db $case_odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [lindex $macro_masters 0]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    puts "Turned [$inst getName] to R180"
    break
  }
}

file mkdir [file dirname $case_out]
write_db $case_out
